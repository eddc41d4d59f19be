// =============================================================================
// tce_packer.v    Group assembly, stream window and FIFO write
// =============================================================================

module tce_packer #(
  parameter DICT_DEPTH    = 8,
  parameter HISTORY_DEPTH = 128
) (
  input              clk,
  input              reset,

  input              group_valid,
  input      [47:0]  group_time,
  input              record_valid,
  input      [2:0]   record_kind,
  input      [47:0]  record_time,
  input      [1:0]   record_ratio,
  input      [$clog2(HISTORY_DEPTH):0] record_count,
  input      [47:0]  timestamp,

  input      [263:0] channel_code,
  input      [27:0]  channel_code_length,

  input              capture_start,
  input      [7:0]   fifo_fill,
  input              segment_has_entry,

  output reg         fifo_write_enable,
  output reg [255:0] fifo_write_data,
  output reg [255:0] fifo_write_mask,
  output reg         fifo_write_close,

  output reg         backlog_high,
  output reg         backlog_low,
  output reg         end_done,

  output reg         segment_open,
  output             index_record,
  output             index_record_next,
  output     [14:0]  index_offset,
  output     [47:0]  index_time,
  output             append_segment_end
);

  localparam HIT_WIDTH  = (DICT_DEPTH > 8) ? 4 : (DICT_DEPTH > 4) ? 3 : 2;
  localparam COUNT_BITS = $clog2(HISTORY_DEPTH) + 1;

  // The count field of a record ends at bit 62, and bit 63 is always 0
  localparam COUNT_PAD  = 10 - COUNT_BITS;

  localparam [2:0] RECORD_RESTART = 3'd0;
  localparam [2:0] RECORD_HISTORY = 3'd1;
  localparam [2:0] RECORD_END     = 3'd4;

  localparam [10:0] BACKLOG_HIGH_BITS = 11'd336;
  localparam [10:0] BACKLOG_LOW_BITS  = 11'd256;
  localparam [7:0]  FILL_LIMIT_WORDS  = 8'd112;

  wire clear;

  assign clear = reset | capture_start;

  // ---------------------------------------------------------------------------
  // Record fields, E1 to P1
  // ---------------------------------------------------------------------------

  reg                  group_valid_e2;
  reg                  group_valid_e3;
  reg                  group_valid_p1;
  reg                  record_valid_e2;
  reg                  record_valid_e3;
  reg                  record_valid_p1;
  reg [2:0]            record_kind_e2;
  reg [2:0]            record_kind_e3;
  reg [2:0]            record_kind_p1;
  reg [47:0]           record_time_e2;
  reg [47:0]           record_time_e3;
  reg [47:0]           record_time_p1;
  reg [1:0]            record_ratio_e2;
  reg [1:0]            record_ratio_e3;
  reg [1:0]            record_ratio_p1;
  reg [COUNT_BITS-1:0] record_count_e2;
  reg [COUNT_BITS-1:0] record_count_e3;
  reg [COUNT_BITS-1:0] record_count_p1;

  always @(posedge clk) begin
    if (clear) begin
      group_valid_e2  <= 1'b0;
      group_valid_e3  <= 1'b0;
      group_valid_p1  <= 1'b0;
      record_valid_e2 <= 1'b0;
      record_valid_e3 <= 1'b0;
      record_valid_p1 <= 1'b0;
    end else begin
      group_valid_e2  <= group_valid;
      group_valid_e3  <= group_valid_e2;
      group_valid_p1  <= group_valid_e3;
      record_valid_e2 <= record_valid;
      record_valid_e3 <= record_valid_e2;
      record_valid_p1 <= record_valid_e3;
    end
  end

  always @(posedge clk) begin
    record_kind_e2  <= record_kind;
    record_kind_e3  <= record_kind_e2;
    record_kind_p1  <= record_kind_e3;
    record_time_e2  <= record_time;
    record_time_e3  <= record_time_e2;
    record_time_p1  <= record_time_e3;
    record_ratio_e2 <= record_ratio;
    record_ratio_e3 <= record_ratio_e2;
    record_ratio_p1 <= record_ratio_e3;
    record_count_e2 <= record_count;
    record_count_e3 <= record_count_e2;
    record_count_p1 <= record_count_e3;
  end

  // ---------------------------------------------------------------------------
  // Live groups, for the latency assertion
  // ---------------------------------------------------------------------------

  // History groups left the port long before they were read from the rings,
  // so the port-to-FIFO bound holds for live groups alone. Every group after a
  // history record in a capture is a history group.
  reg  history_section;
  reg  live_e2;
  reg  live_e3;
  reg  live_p1;
  wire history_record;
  wire live_group;

  assign history_record = record_valid & (record_kind == RECORD_HISTORY);
  assign live_group     = group_valid & ~history_record & ~history_section;

  always @(posedge clk) begin
    if (clear) begin
      history_section <= 1'b0;
      live_e2         <= 1'b0;
      live_e3         <= 1'b0;
      live_p1         <= 1'b0;
    end else begin
      history_section <= history_section | history_record;
      live_e2         <= live_group;
      live_e3         <= live_e2;
      live_p1         <= live_e3;
    end
  end

  // ---------------------------------------------------------------------------
  // P1 group length and append position
  // ---------------------------------------------------------------------------

  wire [65:0]  code0;
  wire [65:0]  code1;
  wire [65:0]  code2;
  wire [65:0]  code3;
  wire [6:0]   length0;
  wire [6:0]   length1;
  wire [6:0]   length2;
  wire [6:0]   length3;

  assign code0   = channel_code[65:0];
  assign code1   = channel_code[131:66];
  assign code2   = channel_code[197:132];
  assign code3   = channel_code[263:198];
  assign length0 = channel_code_length[6:0];
  assign length1 = channel_code_length[13:7];
  assign length2 = channel_code_length[20:14];
  assign length3 = channel_code_length[27:21];

  reg  [14:0]  append_position;
  wire         end_record;
  wire         forced_restart;
  wire [15:0]  end_sum;
  wire         end_crossing;
  wire         append;
  wire [7:0]   length01;
  wire [7:0]   length23;
  wire [8:0]   codes_length;
  wire [8:0]   body_length;
  wire [8:0]   record_length;
  wire [8:0]   group_length;
  wire [15:0]  append_sum;
  wire [9:0]   last_bit;
  wire [131:0] pair_low;
  wire [131:0] pair_high;

  assign end_record     = record_valid_p1 & (record_kind_p1 == RECORD_END);
  assign forced_restart = end_record & ~segment_has_entry;
  assign append         = record_valid_p1 | group_valid_p1;

  // End record across a segment boundary
  // A restart record and a second end record follow it in the next segment
  // and give that segment its index entry, so the last page also decodes
  // from its own entry.
  assign end_sum      = {1'b0, append_position} + 16'd64;
  assign end_crossing = end_record & segment_has_entry & end_sum[15] & (end_sum[14:0] != 15'd0);

  assign length01      = {1'b0, length0} + {1'b0, length1};
  assign length23      = {1'b0, length2} + {1'b0, length3};
  assign codes_length  = {1'b0, length01} + {1'b0, length23} + 9'd1;
  assign record_length = record_valid_p1 ? 9'd64 : 9'd0;
  assign body_length   = forced_restart ? 9'd64 : group_valid_p1 ? codes_length : 9'd0;
  assign group_length  = record_length + body_length + (end_crossing ? 9'd128 : 9'd0);
  assign append_sum    = {1'b0, append_position} + {7'd0, group_length};

  // Word of the group's last bit, counted from the word that holds its first
  assign last_bit = {2'd0, append_position[7:0]} + {1'b0, group_length} - 10'd1;

  always @(posedge clk) begin
    if (clear)
      append_position <= 15'd0;
    else if (append)
      append_position <= append_sum[14:0];
  end

  assign pair_low  = {66'd0, code0} | ({66'd0, code1} << length0);
  assign pair_high = {66'd0, code2} | ({66'd0, code3} << length2);

  // Index entry and segment change, for the segment unit
  assign index_record       = record_valid_p1 &
                              ((record_kind_p1 == RECORD_RESTART) | (record_kind_p1 == RECORD_HISTORY) | end_record);
  assign index_record_next  = end_crossing;
  assign index_offset       = end_crossing ? end_sum[14:0] : append_position;
  assign index_time         = record_time_p1;
  assign append_segment_end = append & append_sum[15];

  // ---------------------------------------------------------------------------
  // P1 to P2 registers
  // ---------------------------------------------------------------------------

  reg                  append_p2;
  reg                  ending_p2;
  reg                  live_p2;
  reg                  record_p2;
  reg                  body_end_p2;
  reg                  crossing_p2;
  reg [2:0]            record_kind_p2;
  reg [47:0]           record_time_p2;
  reg [1:0]            record_ratio_p2;
  reg [COUNT_BITS-1:0] record_count_p2;
  reg [131:0]          pair_low_p2;
  reg [131:0]          pair_high_p2;
  reg [7:0]            length01_p2;
  reg [10:0]           offset_p2;
  reg [10:0]           end_p2;
  reg [1:0]            span_p2;

  always @(posedge clk) begin
    if (clear) begin
      append_p2 <= 1'b0;
      ending_p2 <= 1'b0;
      live_p2   <= 1'b0;
    end else begin
      append_p2 <= append;
      ending_p2 <= end_record;
      live_p2   <= live_p1;
    end
  end

  always @(posedge clk) begin
    record_p2       <= record_valid_p1;
    body_end_p2     <= forced_restart;
    crossing_p2     <= end_crossing;
    record_kind_p2  <= forced_restart ? RECORD_RESTART : record_kind_p1;
    record_time_p2  <= record_time_p1;
    record_ratio_p2 <= record_ratio_p1;
    record_count_p2 <= record_count_p1;
    pair_low_p2     <= pair_low;
    pair_high_p2    <= pair_high;
    length01_p2     <= length01;
    offset_p2       <= append_position[10:0];
    end_p2          <= append_sum[10:0];
    span_p2         <= last_bit[9:8];
  end

  // ---------------------------------------------------------------------------
  // P2 compaction
  // ---------------------------------------------------------------------------

  wire [263:0] codes;
  wire [63:0]  record_word;
  wire [63:0]  end_word;
  wire [63:0]  restart_word;
  wire [264:0] body;
  wire [328:0] group;

  assign codes       = {132'd0, pair_low_p2} | ({132'd0, pair_high_p2} << length01_p2);
  assign record_word = {{COUNT_PAD{1'b0}}, record_count_p2, record_ratio_p2, record_time_p2, record_kind_p2, 1'b1};
  assign end_word    = {{COUNT_PAD{1'b0}}, record_count_p2, record_ratio_p2, record_time_p2, RECORD_END, 1'b1};
  assign restart_word = {{COUNT_PAD{1'b0}}, record_count_p2, record_ratio_p2, record_time_p2, RECORD_RESTART, 1'b1};

  // Bits past the group's length are never written, so a record alone
  // leaves whatever the code registers hold behind it
  assign body  = body_end_p2 ? {201'd0, end_word} : {codes, 1'b0};
  assign group = crossing_p2 ? {137'd0, end_word, restart_word, record_word} :
                 record_p2   ? {body, record_word} :
                               {64'd0, body};

  reg         append_p3;
  reg         ending_p3;
  reg         live_p3;
  reg [328:0] group_p3;
  reg [10:0]  offset_p3;
  reg [10:0]  end_p3;
  reg [1:0]   span_p3;

  always @(posedge clk) begin
    if (clear) begin
      append_p3 <= 1'b0;
      ending_p3 <= 1'b0;
      live_p3   <= 1'b0;
    end else begin
      append_p3 <= append_p2;
      ending_p3 <= ending_p2;
      live_p3   <= live_p2;
    end
  end

  always @(posedge clk) begin
    group_p3  <= group;
    offset_p3 <= offset_p2;
    end_p3    <= end_p2;
    span_p3   <= span_p2;
  end

  // ---------------------------------------------------------------------------
  // P3 rotation to the window offset
  // ---------------------------------------------------------------------------

  wire [583:0] rotated;

  assign rotated = {255'd0, group_p3} << offset_p3[7:0];

  reg         append_p4;
  reg         ending_p4;
  reg         live_p4;
  reg [583:0] rotated_p4;
  reg [10:0]  offset_p4;
  reg [10:0]  end_p4;
  reg [1:0]   span_p4;

  always @(posedge clk) begin
    if (clear) begin
      append_p4 <= 1'b0;
      ending_p4 <= 1'b0;
      live_p4   <= 1'b0;
    end else begin
      append_p4 <= append_p3;
      ending_p4 <= ending_p3;
      live_p4   <= live_p3;
    end
  end

  always @(posedge clk) begin
    rotated_p4 <= rotated;
    offset_p4  <= offset_p3;
    end_p4     <= end_p3;
    span_p4    <= span_p3;
  end

  // ---------------------------------------------------------------------------
  // P4 merge into the window
  // ---------------------------------------------------------------------------

  reg  [255:0] window [0:3];
  reg  [10:0]  window_end;
  reg  [255:0] first_word_mask;
  wire [1:0]   first_word;

  assign first_word = offset_p4[9:8];

  integer m;
  always @(*) begin
    for (m = 0; m < 256; m = m + 1) begin
      first_word_mask[m] = (m[7:0] >= offset_p4[7:0]);
    end
  end

  // A group covers up to three words. Its first word keeps the bits below the
  // offset, and its later words are replaced whole, since nothing unwritten
  // can share them while the window holds at most 1024 bits.
  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_window
      wire [1:0]   slot;
      wire         take_first;
      wire         take_second;
      wire         take_third;
      wire [255:0] load;
      wire [255:0] incoming;

      assign slot        = w[1:0] - first_word;
      assign take_first  = append_p4 & (slot == 2'd0);
      assign take_second = append_p4 & (slot == 2'd1) & (span_p4 != 2'd0);
      assign take_third  = append_p4 & (slot == 2'd2) & (span_p4 == 2'd2);

      assign load     = ({256{take_first}} & first_word_mask) |
                        {256{take_second}} |
                        {184'd0, {72{take_third}}};
      assign incoming = ({256{take_first}} & rotated_p4[255:0]) |
                        ({256{take_second}} & rotated_p4[511:256]) |
                        {184'd0, {72{take_third}} & rotated_p4[583:512]};

      // Datapath only: bits are read below window_end alone
      always @(posedge clk) begin
        window[w] <= (window[w] & ~load) | incoming;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (clear)
      window_end <= 11'd0;
    else if (append_p4)
      window_end <= end_p4;
  end

  // ---------------------------------------------------------------------------
  // End of capture
  // ---------------------------------------------------------------------------

  reg        ending;
  reg [10:0] end_start;
  reg        end_reached;
  reg        filling;
  reg        finished;

  always @(posedge clk) begin
    if (clear)
      ending <= 1'b0;
    else if (append_p4 && ending_p4)
      ending <= 1'b1;
  end

  always @(posedge clk) begin
    if (append_p4 && ending_p4)
      end_start <= offset_p4;
  end

  // ---------------------------------------------------------------------------
  // P5 write of the open word
  // ---------------------------------------------------------------------------

  reg  [14:0]  write_position;
  reg  [14:0]  write_next;
  wire [10:0]  available;
  wire [8:0]   room;
  wire [10:0]  past_end;
  wire         end_reached_now;
  wire         hold;
  wire         fill_now;
  wire         at_boundary;
  wire         done_now;
  wire         write_now;
  wire         close_now;
  wire [10:0]  backlog;
  reg  [255:0] write_mask;
  wire [255:0] write_data;

  assign available = window_end - write_position[10:0];
  assign room      = 9'd256 - {1'b0, write_position[7:0]};
  assign past_end  = write_position[10:0] - end_start;

  // The end record and fill wait for FIFO room. Writes that still carry bits
  // of earlier groups are never held.
  assign end_reached_now = ending & (end_reached | ~past_end[10]);
  assign hold            = end_reached_now & (fifo_fill >= FILL_LIMIT_WORDS);
  assign fill_now        = end_reached_now & (filling | (available == 11'd0));
  assign at_boundary     = (write_position == 15'd0);
  assign done_now        = fill_now & at_boundary & ~finished;
  assign write_now       = ~hold & ~finished & (fill_now ? ~at_boundary : (available != 11'd0));
  assign close_now       = write_now & (fill_now | ({2'd0, room} <= available));

  always @(*) begin
    if (close_now)
      write_next = {write_position[14:8] + 7'd1, 8'd0};
    else if (write_now)
      write_next = {write_position[14:8], window_end[7:0]};
    else
      write_next = write_position;
  end

  integer n;
  always @(*) begin
    for (n = 0; n < 256; n = n + 1) begin
      write_mask[n] = (n[7:0] >= write_position[7:0]) & (close_now | (n[7:0] < window_end[7:0]));
    end
  end

  // Fill words carry zeros
  assign write_data = fill_now ? 256'd0 : window[write_position[9:8]];

  assign backlog = window_end - write_next[10:0];

  always @(posedge clk) begin
    if (clear) begin
      write_position <= 15'd0;
      end_reached    <= 1'b0;
      filling        <= 1'b0;
      finished       <= 1'b0;
    end else begin
      write_position <= write_next;
      end_reached    <= end_reached_now;
      filling        <= filling | (fill_now & write_now);
      finished       <= finished | done_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Write port and flags
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (clear) begin
      fifo_write_enable <= 1'b0;
      fifo_write_close  <= 1'b0;
      segment_open      <= 1'b0;
      end_done          <= 1'b0;
      backlog_high      <= 1'b0;
      backlog_low       <= 1'b1;
    end else begin
      fifo_write_enable <= write_now;
      fifo_write_close  <= close_now;
      segment_open      <= write_now & at_boundary;
      end_done          <= done_now;
      backlog_high      <= ~fill_now & (backlog > BACKLOG_HIGH_BITS);
      backlog_low       <= fill_now | (backlog < BACKLOG_LOW_BITS);
    end
  end

  // Datapath only: qualified by fifo_write_enable
  always @(posedge clk) begin
    fifo_write_data <= write_data;
    fifo_write_mask <= write_mask;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  wire [10:0] window_span;
  wire [47:0] group_age;
  reg  [4:0]  deadline_valid;
  reg  [10:0] deadline_end [0:4];
  wire [10:0] deadline_margin;

  // Span from the first bit of the open word to the last appended bit
  assign window_span = end_p4 - {write_next[10:8], 8'd0};

  // A live group reaches E1 two cycles after its T1 and the window at P4,
  // after a fixed six cycles. Its last bit is due at the FIFO five cycles
  // after that, which is timestamp group_time + 13.
  assign group_age       = timestamp - group_time;
  assign deadline_margin = write_position[10:0] - deadline_end[4];

  integer d;
  always @(posedge clk) begin
    if (clear) begin
      deadline_valid <= 5'd0;
    end else begin
      deadline_valid <= {deadline_valid[3:0], append_p4 & live_p4};
    end
    deadline_end[0] <= end_p4;
    for (d = 1; d < 5; d = d + 1) begin
      deadline_end[d] <= deadline_end[d - 1];
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (append_p4)
        assert (window_span <= 11'd1024);
      if (live_group)
        assert (group_age <= 48'd2);
      if (deadline_valid[4])
        assert (!deadline_margin[10]);
      if (record_valid && record_kind == RECORD_END)
        assert (!group_valid);
      if (forced_restart)
        assert (append_position <= 15'd32640);
      if (group_valid_p1)
        assert (legal_length(length0) && legal_length(length1) && legal_length(length2) && legal_length(length3));
    end
  end

  function legal_length;
    input [6:0] length;
    begin
      legal_length = (length == 7'd2) | (length == 7'd2 + HIT_WIDTH) | (length == 7'd66) |
                     ((length >= 7'd8) & (length <= 7'd39));
    end
  endfunction

endmodule
