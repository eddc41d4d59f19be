// =============================================================================
// stream_tb.sv    Unit testbench of the encoders, packer and index
// =============================================================================

`timescale 1ns/1ps

module stream_tb;

  parameter DICT_DEPTH = 8;

  localparam HIT_WIDTH     = (DICT_DEPTH > 8) ? 4 : (DICT_DEPTH > 4) ? 3 : 2;
  localparam MAX_WORDS     = 16384;
  localparam SEGMENT_BITS  = 32768;
  localparam FILL_LIMIT    = 112;

  localparam MODE_RAMP     = 0;
  localparam MODE_HITS     = 1;
  localparam MODE_DELTA    = 2;
  localparam MODE_LITERAL  = 3;
  localparam MODE_MIX      = 4;

  // ===========================================================================
  // Clock, reset and inputs
  // ===========================================================================

  reg clk = 1'b0;
  reg reset = 1'b1;

  always #0.5 clk = ~clk;

  reg          group_valid          = 1'b0;
  reg          group_restart        = 1'b0;
  reg  [3:0]   sample_valid         = 4'd0;
  reg  [255:0] sample_data          = 256'd0;
  reg  [47:0]  group_time           = 48'd0;
  reg          record_valid         = 1'b0;
  reg  [2:0]   record_kind          = 3'd0;
  reg  [47:0]  record_time          = 48'd0;
  reg  [1:0]   record_ratio         = 2'd0;
  reg  [7:0]   record_count         = 8'd0;
  reg  [47:0]  timestamp            = 48'd0;
  reg          capture_start        = 1'b0;
  reg  [7:0]   page_count_minus_one = 8'd1;
  reg  [7:0]   fifo_fill            = 8'd0;
  reg          index_read_request   = 1'b0;
  reg  [7:0]   index_read_address   = 8'd0;

  always @(posedge clk) begin
    timestamp <= timestamp + 48'd1;
  end

  // ===========================================================================
  // Units under test
  // ===========================================================================

  wire [263:0] channel_code;
  wire [27:0]  channel_code_length;
  wire         fifo_write_enable;
  wire [255:0] fifo_write_data;
  wire [255:0] fifo_write_mask;
  wire         fifo_write_close;
  wire         backlog_high;
  wire         backlog_low;
  wire         end_done;
  wire         segment_open;
  wire         index_record;
  wire         index_record_next;
  wire [14:0]  index_offset;
  wire [47:0]  index_time;
  wire         append_segment_end;
  wire         segment_has_entry;
  wire         segment_restart_request;
  wire [15:0]  segment_count;
  wire         index_write_enable;
  wire [7:0]   index_write_page;
  wire [63:0]  index_write_data;
  wire         index_read_done;
  wire [63:0]  index_read_data;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      tce_encoder #(
        .DICT_DEPTH (DICT_DEPTH)
      ) u_encoder (
        .clk           (clk),
        .reset         (reset),
        .scan_enable   (1'b0),
        .group_valid   (group_valid),
        .group_restart (group_restart),
        .sample_valid  (sample_valid[c]),
        .sample_data   (sample_data[64*c +: 64]),
        .code          (channel_code[66*c +: 66]),
        .code_length   (channel_code_length[7*c +: 7])
      );
    end
  endgenerate

  tce_packer #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_packer (
    .clk                 (clk),
    .reset               (reset),
    .group_valid         (group_valid),
    .group_time          (group_time),
    .record_valid        (record_valid),
    .record_kind         (record_kind),
    .record_time         (record_time),
    .record_ratio        (record_ratio),
    .record_count        (record_count),
    .timestamp           (timestamp),
    .channel_code        (channel_code),
    .channel_code_length (channel_code_length),
    .capture_start       (capture_start),
    .fifo_fill           (fifo_fill),
    .segment_has_entry   (segment_has_entry),
    .fifo_write_enable   (fifo_write_enable),
    .fifo_write_data     (fifo_write_data),
    .fifo_write_mask     (fifo_write_mask),
    .fifo_write_close    (fifo_write_close),
    .backlog_high        (backlog_high),
    .backlog_low         (backlog_low),
    .end_done            (end_done),
    .segment_open        (segment_open),
    .index_record        (index_record),
    .index_record_next   (index_record_next),
    .index_offset        (index_offset),
    .index_time          (index_time),
    .append_segment_end  (append_segment_end)
  );

  tce_segment u_segment (
    .scan_enable             (1'b0),
    .clk                     (clk),
    .reset                   (reset),
    .capture_start           (capture_start),
    .page_count_minus_one    (page_count_minus_one),
    .segment_open            (segment_open),
    .index_record            (index_record),
    .index_record_next       (index_record_next),
    .index_offset            (index_offset),
    .index_time              (index_time),
    .append_segment_end      (append_segment_end),
    .segment_has_entry       (segment_has_entry),
    .segment_restart_request (segment_restart_request),
    .segment_count           (segment_count),
    .index_write_enable      (index_write_enable),
    .index_write_page        (index_write_page),
    .index_write_data        (index_write_data)
  );

  tce_index_table u_index (
    .scan_enable        (1'b0),
    .clk                (clk),
    .reset              (reset),
    .index_write_enable (index_write_enable),
    .index_write_page   (index_write_page),
    .index_write_data   (index_write_data),
    .index_read_request (index_read_request),
    .index_read_address (index_read_address),
    .index_read_done    (index_read_done),
    .index_read_data    (index_read_data)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[31:0] % limit);
  endfunction

  // ===========================================================================
  // Error count
  // ===========================================================================

  bit no_decimation = 1'b0;
  bit late_time     = 1'b0;
  bit in_history    = 1'b0;
  int errors        = 0;
  int cycle         = 0;
  int captures_done = 0;
  int high_cycles   = 0;
  int held_cycles   = 0;
  int restarts_seen = 0;
  int forced_seen   = 0;
  int max_backlog   = 0;
  int collisions    = 0;
  int threshold_hits [0:1];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ===========================================================================
  // Reference encoder
  // ===========================================================================

  logic [63:0] model_entry   [0:3][0:DICT_DEPTH-1];
  bit          model_valid   [0:3][0:DICT_DEPTH-1];
  int          model_pointer [0:3];
  logic [63:0] model_base    [0:3];

  function automatic int signed_width(logic [63:0] value);
    logic [63:0] extended;
    for (int width = 1; width <= 64; width++) begin
      extended = (value << (64 - width));
      extended = $signed(extended) >>> (64 - width);
      if (extended == value)
        return width;
    end
    return 64;
  endfunction

  task automatic model_encode(input int channel, input bit valid, input logic [63:0] value, input bit restart,
                              output logic [65:0] code, output int length);
    logic [63:0] delta;
    int          width;
    int          hit_index;

    if (restart) begin
      for (int k = 0; k < DICT_DEPTH; k++)
        model_valid[channel][k] = 1'b0;
      model_pointer[channel] = 0;
      model_base[channel] = 64'd0;
    end

    code = 66'd0;
    if (!valid) begin
      length = 2;
      return;
    end

    hit_index = -1;
    for (int k = 0; k < DICT_DEPTH; k++) begin
      if (model_valid[channel][k] && model_entry[channel][k] == value)
        hit_index = k;
    end

    if (hit_index >= 0) begin
      code = 66'd1 | (66'(hit_index) << 2);
      length = 2 + HIT_WIDTH;
    end else begin
      delta = value - model_base[channel];
      width = signed_width(delta);
      if (width <= 32) begin
        code = 66'd2 | (66'(width - 1) << 2) | ((66'(delta) & ((66'd1 << width) - 66'd1)) << 7);
        length = 7 + width;
      end else begin
        code = {value, 2'd3};
        length = 66;
      end
      model_entry[channel][model_pointer[channel]] = value;
      model_valid[channel][model_pointer[channel]] = 1'b1;
      model_pointer[channel] = (model_pointer[channel] + 1) % DICT_DEPTH;
    end
    model_base[channel] = value;
  endtask

  // ===========================================================================
  // Reference stream and index
  // ===========================================================================

  logic [255:0] expected [0:MAX_WORDS-1];
  int           append_position;
  int           page_count;
  int           append_page;
  bit           entry_written;
  logic [63:0]  index_model   [0:255];
  bit           index_known   [0:255];
  logic [63:0]  index_queue_data [$];
  int           index_queue_page [$];
  int           inject_position = -1;

  task automatic put_bits(logic [65:0] value, int length);
    for (int i = 0; i < length; i++) begin
      expected[(append_position + i) / 256][(append_position + i) % 256] = value[i];
    end
    append_position += length;
  endtask

  function automatic logic [63:0] record_word(int kind, logic [47:0] time_field, int ratio, int count);
    return {2'b00, 8'(count), 2'(ratio), time_field, 3'(kind), 1'b1};
  endfunction

  int collide_cycle = -1;
  int collide_page;

  // A ring read is aimed at the cycle of each index write
  task automatic index_event(logic [47:0] time_field);
    if (!entry_written) begin
      collide_cycle = cycle + 3;
      collide_page = append_page;
      index_queue_page.push_back(append_page);
      index_queue_data.push_back({1'b0, 15'(append_position % SEGMENT_BITS), time_field});
      entry_written = 1'b1;
    end
  endtask

  // ===========================================================================
  // Reference write side, one clock behind the packer's P5
  // ===========================================================================

  int           arrival_cycle [$];
  int           arrival_end   [$];
  int           arrival_start [$];
  bit           arrival_last  [$];
  int           code_cycle    [$];
  int           request_cycle [$];
  logic [263:0] code_value    [$];
  logic [27:0]  code_length   [$];

  int           window_end;
  int           write_position;
  bit           ending;
  int           end_start;
  bit           filling;
  bit           finished;
  int           segments_opened;

  bit           next_write;
  bit           next_close;
  bit           next_done;
  bit           next_high;
  bit           next_low;
  int           next_start;
  logic [255:0] next_mask;

  task automatic model_write_side();
    bit end_reached;
    bit hold;
    bit fill;
    bit at_boundary;
    int room;
    int stop;
    int backlog;

    end_reached = ending && (write_position >= end_start);
    hold        = end_reached && (fifo_fill >= FILL_LIMIT);
    fill        = end_reached && (filling || window_end == write_position);
    at_boundary = (write_position % SEGMENT_BITS) == 0;
    next_done   = fill && at_boundary && !finished;
    next_write  = !hold && !finished && (fill ? !at_boundary : window_end > write_position);
    room        = 256 - write_position % 256;
    next_close  = next_write && (fill || window_end - write_position >= room);
    next_start  = write_position;
    stop        = next_close ? 256 : window_end % 256;
    for (int b = 0; b < 256; b++)
      next_mask[b] = next_write && b >= write_position % 256 && b < stop;

    if (next_close)
      write_position = (write_position / 256 + 1) * 256;
    else if (next_write)
      write_position = window_end;

    if (fill && next_write)
      filling = 1'b1;
    if (next_done)
      finished = 1'b1;

    backlog   = window_end - write_position;
    if (hold && !finished)
      held_cycles++;
    if (!fill && backlog > max_backlog)
      max_backlog = backlog;
    if (!fill && next_write && (backlog == 255 || backlog == 256 || backlog == 336 || backlog == 337))
      threshold_hits[backlog % 2]++;
    next_high = !fill && backlog > 336;
    next_low  = fill || backlog < 256;
  endtask

  task automatic model_clear();
    for (int w = 0; w < MAX_WORDS; w++)
      expected[w] = 256'd0;
    append_position = 0;
    append_page     = 0;
    entry_written   = 1'b0;
    window_end      = 0;
    write_position  = 0;
    ending          = 1'b0;
    filling         = 1'b0;
    finished        = 1'b0;
    segments_opened = 0;
    next_write      = 1'b0;
    next_close      = 1'b0;
    next_done       = 1'b0;
    next_high       = 1'b0;
    next_low        = 1'b1;
    arrival_cycle.delete();
    arrival_end.delete();
    arrival_start.delete();
    arrival_last.delete();
    request_cycle.delete();
  endtask

  // ===========================================================================
  // Index reads
  // ===========================================================================

  bit          read_pending = 1'b0;
  int          read_address;
  int          read_due = -1;
  logic [63:0] read_expected;
  int          reads_checked = 0;

  task automatic check_index_read();
    if (read_due == cycle) begin
      if (!index_read_done)
        fail("index read not done");
      else if (index_read_data !== read_expected)
        fail($sformatf("index read of page %0d gave %h, expected %h", read_address, index_read_data, read_expected));
      reads_checked++;
      read_due = -1;
    end else if (index_read_done) begin
      fail("index read done without a request");
    end
  endtask

  task automatic model_index_read();
    if (read_pending && !index_write_enable) begin
      read_expected = index_model[read_address];
      read_due = cycle + 2;
      read_pending = 1'b0;
    end
    if (index_read_request) begin
      read_pending = 1'b1;
      read_address = index_read_address;
    end
  endtask

  // ===========================================================================
  // Checks of one clock cycle
  // ===========================================================================

  bit restart_pending = 1'b0;
  int writes_checked = 0;
  int codes_checked = 0;

  task automatic check_cycle();
    int word;

    // Write port against the reference of the cycle before
    if (fifo_write_enable !== next_write)
      fail($sformatf("write enable %b, expected %b", fifo_write_enable, next_write));
    if (next_write) begin
      if (fifo_write_close !== next_close)
        fail($sformatf("close %b, expected %b at bit %0d", fifo_write_close, next_close, next_start));
      if (fifo_write_mask !== next_mask)
        fail($sformatf("mask %h, expected %h", fifo_write_mask, next_mask));
      word = next_start / 256;
      for (int b = 0; b < 256; b++) begin
        if (next_mask[b] && fifo_write_data[b] !== expected[word][b]) begin
          fail($sformatf("stream bit %0d is %b, expected %b", word * 256 + b, fifo_write_data[b], expected[word][b]));
          break;
        end
      end
      writes_checked++;
    end
    if (backlog_high !== next_high || backlog_low !== next_low)
      fail($sformatf("backlog flags %b%b, expected %b%b", backlog_high, backlog_low, next_high, next_low));
    if (end_done !== next_done)
      fail($sformatf("end_done %b, expected %b", end_done, next_done));

    // Segment opening
    if (segment_count !== 16'(segments_opened))
      fail($sformatf("segment count %0d, expected %0d", segment_count, segments_opened));
    if (next_write && next_start % SEGMENT_BITS == 0)
      segments_opened++;
    if (segment_restart_request !== (request_cycle.size() != 0 && request_cycle[0] == cycle))
      fail($sformatf("restart request %b out of step", segment_restart_request));
    if (request_cycle.size() != 0 && request_cycle[0] == cycle)
      void'(request_cycle.pop_front());
    if (segment_restart_request) begin
      restart_pending = 1'b1;
      restarts_seen++;
    end
    if (backlog_high)
      high_cycles++;

    // Index writes in order
    if (index_write_enable) begin
      if (index_queue_page.size() == 0) begin
        fail("unexpected index write");
      end else begin
        if (index_write_page !== 8'(index_queue_page[0]) || index_write_data !== index_queue_data[0])
          fail($sformatf("index write page %0d data %h, expected page %0d data %h", index_write_page,
                         index_write_data, index_queue_page[0], index_queue_data[0]));
        index_model[index_write_page] = index_write_data;
        index_known[index_write_page] = 1'b1;
        void'(index_queue_page.pop_front());
        void'(index_queue_data.pop_front());
      end
    end

    // Encoder outputs against the reference codes
    if (code_cycle.size() != 0 && code_cycle[0] == cycle) begin
      for (int k = 0; k < 4; k++) begin
        if (channel_code_length[7*k +: 7] !== code_length[0][7*k +: 7] ||
            channel_code[66*k +: 66] !== code_value[0][66*k +: 66])
          fail($sformatf("channel %0d code %h length %0d, expected %h length %0d", k, channel_code[66*k +: 66],
                         channel_code_length[7*k +: 7], code_value[0][66*k +: 66], code_length[0][7*k +: 7]));
      end
      codes_checked++;
      void'(code_cycle.pop_front());
      void'(code_value.pop_front());
      void'(code_length.pop_front());
    end

    check_index_read();
  endtask

  // Inputs change at the falling edge. Each cycle first checks what the units
  // show, then the caller drives the inputs for the next rising edge, and
  // drive_bundle ends the cycle by advancing the references over that edge.
  task automatic clock_cycle();
    @(negedge clk);
    cycle++;
    check_cycle();
  endtask

  task automatic advance_references();
    model_index_read();
    model_write_side();
    while (arrival_cycle.size() != 0 && arrival_cycle[0] == cycle) begin
      window_end = arrival_end[0];
      if (arrival_last[0]) begin
        ending = 1'b1;
        end_start = arrival_start[0];
      end
      void'(arrival_cycle.pop_front());
      void'(arrival_end.pop_front());
      void'(arrival_start.pop_front());
      void'(arrival_last.pop_front());
    end
  endtask

  // ===========================================================================
  // Bundles
  // ===========================================================================

  logic [63:0] last_sample [0:3];
  logic [63:0] hit_set     [0:3][0:5];
  int          keep_ratio = 0;
  logic [47:0] time_now;

  task automatic drive_bundle(bit group, bit restart, logic [3:0] valid, logic [255:0] data,
                              bit record, int kind, int ratio, int count, logic [47:0] time_field);
    logic [65:0]  code;
    int           length;
    logic [263:0] codes;
    logic [27:0]  lengths;
    int           start;
    bit           record_end;

    // Stream reference
    start = append_position;
    record_end = record && kind == 4;
    if (record) begin
      if (record_end && !entry_written) begin
        forced_seen++;
        index_event(time_field);
        put_bits(66'(record_word(0, time_field, ratio, count)), 64);
      end else if (kind == 0 || kind == 1) begin
        index_event(time_field);
      end
      put_bits(66'(record_word(kind, time_field, ratio, count)), 64);
    end
    if (group) begin
      put_bits(66'd0, 1);
      for (int k = 0; k < 4; k++) begin
        model_encode(k, valid[k], data[64*k +: 64], restart, code, length);
        codes[66*k +: 66] = code;
        lengths[7*k +: 7] = 7'(length);
        put_bits(code, length);
      end
      code_cycle.push_back(cycle + 3);
      code_value.push_back(codes);
      code_length.push_back(lengths);
    end
    if (start / SEGMENT_BITS != append_position / SEGMENT_BITS) begin
      append_page = (append_page + 1) % page_count;
      entry_written = 1'b0;
      request_cycle.push_back(cycle + 4);
    end
    if (record || group) begin
      arrival_cycle.push_back(cycle + 6);
      arrival_end.push_back(append_position);
      arrival_start.push_back(start);
      arrival_last.push_back(record_end);
    end

    if (inject_position >= start && inject_position < append_position)
      expected[inject_position / 256][inject_position % 256] ^= 1'b1;

    // Bundle, taken at the next rising edge as the E1 stage
    group_valid   = group;
    group_restart = group & restart;
    sample_valid  = valid;
    sample_data   = data;
    // History groups carry the time at which they were recorded
    if (in_history)
      group_time = timestamp - 48'd500;
    else
      group_time = timestamp - (late_time ? 48'd3 : 48'd2);
    record_valid  = record;
    record_kind   = 3'(kind);
    record_time   = time_field;
    record_ratio  = 2'(ratio);
    record_count  = 8'(count);

    advance_references();
  endtask

  task automatic drive_idle();
    drive_bundle(1'b0, 1'b0, 4'd0, 256'd0, 1'b0, 0, 0, 0, 48'd0);
  endtask

  function automatic logic [63:0] next_sample(int channel, int mode);
    logic [63:0] value;
    logic [63:0] delta;
    int          width;
    int          choice;

    choice = (mode == MODE_MIX) ? random_below(4) : mode;
    case (choice)
      MODE_RAMP: begin
        value = last_sample[channel] + 64'd1;
      end
      MODE_HITS: begin
        value = hit_set[channel][random_below(6)];
      end
      MODE_DELTA: begin
        width = 1 + random_below(32);
        delta = random64();
        delta = $signed(delta << (64 - width)) >>> (64 - width);
        value = last_sample[channel] + delta;
      end
      default: begin
        value = random64();
      end
    endcase
    return value;
  endfunction

  // A kept group, with a restart or ratio record when one is due
  bit ratio_pending = 1'b0;

  task automatic drive_group(int mode, int valid_percent, int ratio, int history_count);
    logic [3:0]   valid;
    logic [255:0] data;
    bit           restart;
    bit           record;
    int           kind;

    for (int k = 0; k < 4; k++) begin
      valid[k] = random_below(100) < valid_percent;
      data[64*k +: 64] = valid[k] ? next_sample(k, mode) : random64();
      if (valid[k])
        last_sample[k] = data[64*k +: 64];
    end
    restart = restart_pending | (history_count > 0);
    record = restart | ratio_pending;
    kind = (history_count > 0) ? 1 : restart_pending ? 0 : 2;
    restart_pending = 1'b0;
    ratio_pending = 1'b0;
    drive_bundle(1'b1, restart, valid, data, record, kind, ratio, history_count, time_now);
  endtask

  // ===========================================================================
  // Phases
  // ===========================================================================

  int last_change = 0;
  int live_cycle = 0;

  task automatic live(int cycles, int mode, int valid_percent, int keep_percent);
    for (int i = 0; i < cycles; i++) begin
      clock_cycle();
      time_now = timestamp;
      fifo_fill = 8'(random_below(FILL_LIMIT + 16));
      drive_index_read();

      // Decimation as the front end does it, so the window stays bounded
      if (!no_decimation && cycle - last_change >= 16) begin
        if (backlog_high && keep_ratio < 2) begin
          keep_ratio++;
          ratio_pending = 1'b1;
          last_change = cycle;
        end else if (backlog_low && keep_ratio != 0 && mode != MODE_LITERAL) begin
          keep_ratio = 0;
          ratio_pending = 1'b1;
          last_change = cycle;
        end
      end

      live_cycle++;
      if ((live_cycle % (1 << keep_ratio)) == 0 && random_below(100) < keep_percent)
        drive_group(mode, valid_percent, keep_ratio, 0);
      else
        drive_idle();
    end
  endtask

  task automatic pause_and_resume(int gap);
    clock_cycle();
    drive_bundle(1'b0, 1'b0, 4'd0, 256'd0, 1'b1, 3, keep_ratio, 0, timestamp);
    for (int i = 0; i < gap; i++) begin
      clock_cycle();
      drive_idle();
    end
    ratio_pending = 1'b1;
  endtask

  task automatic history(int count, int mode, int valid_percent);
    int sent;

    clock_cycle();
    time_now = timestamp;
    ratio_pending = 1'b0;
    in_history = 1'b1;
    drive_group(mode, valid_percent, 0, count);
    sent = 1;
    while (sent < count) begin
      clock_cycle();
      time_now = timestamp;
      if (backlog_low) begin
        drive_group(mode, valid_percent, 0, 0);
        sent++;
      end else begin
        drive_idle();
      end
    end
    in_history = 1'b0;
  endtask

  task automatic finish_capture(bit hold_fifo);
    int waited;

    clock_cycle();
    drive_bundle(1'b0, 1'b0, 4'd0, 256'd0, 1'b1, 4, 0, 0, timestamp);
    waited = 0;
    while (!end_done) begin
      clock_cycle();
      if (hold_fifo)
        fifo_fill = 8'((waited / 20) % 2 == 0 ? FILL_LIMIT + random_below(17) : random_below(FILL_LIMIT));
      else
        fifo_fill = 8'(random_below(FILL_LIMIT));
      drive_idle();
      waited++;
      if (waited > 40000) begin
        fail("end_done never came");
        break;
      end
    end
    if (write_position % SEGMENT_BITS != 0)
      fail($sformatf("capture ended at bit %0d, not at a segment end", write_position));
    if (index_queue_page.size() != 0)
      fail($sformatf("%0d index writes missing", index_queue_page.size()));
    $display("capture %0d: %0d segments, %0d stream bits before fill, cycle %0d", captures_done + 1,
             segments_opened, append_position, cycle);
  endtask

  task automatic drive_index_read();
    int page;

    index_read_request = 1'b0;
    if (cycle == collide_cycle && !read_pending && read_due < 0) begin
      index_read_request = 1'b1;
      index_read_address = 8'(collide_page);
      collisions++;
    end else if (!read_pending && read_due < 0 && random_below(100) < 10) begin
      page = random_below(256);
      if (index_known[page]) begin
        index_read_request = 1'b1;
        index_read_address = 8'(page);
      end
    end
  endtask

  task automatic read_all_entries(int pages);
    for (int page = 0; page < pages; page++) begin
      if (index_known[page]) begin
        clock_cycle();
        index_read_request = 1'b1;
        index_read_address = 8'(page);
        drive_idle();
        clock_cycle();
        index_read_request = 1'b0;
        drive_idle();
        repeat (3) begin
          clock_cycle();
          drive_idle();
        end
      end
    end
  endtask

  task automatic start_capture(int pages);
    page_count = pages;
    clock_cycle();
    page_count_minus_one = 8'(pages - 1);
    capture_start = 1'b1;
    drive_idle();
    model_clear();
    clock_cycle();
    capture_start = 1'b0;
    drive_idle();
    keep_ratio = 0;
    last_change = cycle;
    for (int k = 0; k < 4; k++) begin
      last_sample[k] = random64();
      for (int v = 0; v < 6; v++)
        hit_set[k][v] = random64();
    end
    restart_pending = 1'b1;
  endtask

  // ===========================================================================
  // Backlog thresholds
  // ===========================================================================

  // Backlog after each write when groups of these lengths reach the window on
  // consecutive cycles, starting from an empty window
  function automatic int predict_backlog(int start, int lengths[$]);
    int window_top;
    int written;
    int room;

    window_top = start;
    written = start;
    foreach (lengths[i]) begin
      window_top += lengths[i];
      room = 256 - written % 256;
      if (window_top - written >= room)
        written += room;
      else
        written = window_top;
    end
    return window_top - written;
  endfunction

  // A kept group of exactly this length, from literals, deltas of chosen
  // widths, idle channels and a ratio record
  task automatic drive_length(int length);
    logic [3:0]   valid;
    logic [255:0] data;
    int           widths [0:3];
    int           rest;
    int           share;
    bit           found;
    int           record;
    int           literals;
    int           deltas;
    logic [63:0]  delta;

    found = 1'b0;
    for (int r = 0; r < 2 && !found; r++) begin
      for (int l = 4; l >= 0 && !found; l--) begin
        for (int d = 4 - l; d >= 0 && !found; d--) begin
          rest = length - 1 - 64 * r - 66 * l - 2 * (4 - l - d);
          if ((d == 0 && rest == 0) || (d > 0 && rest >= 8 * d && rest <= 39 * d)) begin
            found = 1'b1;
            record = r;
            literals = l;
            deltas = d;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("no group of %0d bits", length));
      drive_idle();
      return;
    end

    for (int k = 0; k < 4; k++) begin
      if (k < literals) begin
        widths[k] = 64;
      end else if (k < literals + deltas) begin
        share = (rest + (literals + deltas - 1 - k)) / (literals + deltas - k);
        share = (share > 39) ? 39 : share;
        widths[k] = share - 7;
        rest -= share;
      end else begin
        widths[k] = 0;
      end
    end

    for (int k = 0; k < 4; k++) begin
      valid[k] = widths[k] != 0;
      if (widths[k] == 64)
        data[64*k +: 64] = random64();
      else if (widths[k] == 1)
        data[64*k +: 64] = model_base[k] - 64'd1;
      else if (widths[k] > 1)
        data[64*k +: 64] = model_base[k] + (64'd1 << (widths[k] - 2)) + 64'(random_below(1 << (widths[k] - 2)));
      else
        data[64*k +: 64] = random64();
      if (valid[k])
        last_sample[k] = data[64*k +: 64];
    end
    drive_bundle(1'b1, 1'b0, valid, data, record == 1, 2, keep_ratio, 0, timestamp);
  endtask

  task automatic threshold_run(int first_target, int second_target);
    int lengths [$];
    int start;
    int target;
    bit landed;

    repeat (12) begin
      clock_cycle();
      drive_idle();
    end
    start = append_position;

    for (int phase = 0; phase < 2; phase++) begin
      target = (phase == 0) ? first_target : second_target;
      landed = 1'b0;
      for (int step = 0; step < 24 && !landed; step++) begin
        for (int length = 149; length <= 302 && !landed; length++) begin
          lengths.push_back(length);
          if (predict_backlog(start, lengths) == target)
            landed = 1'b1;
          else
            void'(lengths.pop_back());
        end
        if (!landed)
          lengths.push_back(phase == 0 ? 302 : 149);
      end
    end

    foreach (lengths[i]) begin
      clock_cycle();
      drive_length(lengths[i]);
    end
  endtask

  // ===========================================================================
  // Hand-worked codes
  // ===========================================================================

  task automatic check_model_code(int channel, bit valid, logic [63:0] value, bit restart,
                                  logic [65:0] code_wanted, int length_wanted);
    logic [65:0] code;
    int          length;

    model_encode(channel, valid, value, restart, code, length);
    if (code !== code_wanted || length != length_wanted)
      fail($sformatf("reference code %h length %0d for %h, expected %h length %0d", code, length, value,
                     code_wanted, length_wanted));
  endtask

  // Worked by hand from the stream format, so that the reference itself is checked
  task automatic check_reference();
    check_model_code(0, 1, 64'd0, 1, 66'h002, 8);
    check_model_code(0, 1, 64'd1, 0, 66'h086, 9);
    check_model_code(0, 1, 64'd1, 0, 66'h005, 2 + HIT_WIDTH);
    check_model_code(0, 1, 64'd0, 0, 66'h001, 2 + HIT_WIDTH);
    check_model_code(0, 1, 64'hffff_ffff_ffff_ffff, 0, 66'h082, 8);
    check_model_code(0, 1, 64'h0000_0000_7fff_fffe, 0, 66'h3f_ffff_fffe, 39);
    check_model_code(0, 1, 64'h0000_0000_8000_0000, 0, 66'h10a, 10);
    check_model_code(0, 1, 64'hffff_ffff_0000_0000, 0, {64'hffff_ffff_0000_0000, 2'd3}, 66);
    check_model_code(0, 0, 64'd5, 0, 66'h000, 2);
    check_model_code(0, 1, 64'h0000_0000_8000_0000, 1, {64'h0000_0000_8000_0000, 2'd3}, 66);
  endtask

  // The same samples through the units, every channel in step
  task automatic directed_codes();
    logic [63:0] values [0:9];

    values[0] = 64'd0;
    values[1] = 64'd1;
    values[2] = 64'd1;
    values[3] = 64'd0;
    values[4] = 64'hffff_ffff_ffff_ffff;
    values[5] = 64'h0000_0000_7fff_fffe;
    values[6] = 64'h0000_0000_8000_0000;
    values[7] = 64'hffff_ffff_0000_0000;
    values[8] = 64'hffff_ffff_0000_0000 - 64'h0000_0000_8000_0000;
    values[9] = values[8] - 64'h0000_0000_8000_0001;
    for (int i = 0; i < 10; i++) begin
      clock_cycle();
      time_now = timestamp;
      drive_bundle(1'b1, i == 0, 4'hf, {4{values[i]}}, i == 0, 0, 0, 0, time_now);
      restart_pending = 1'b0;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int          seed = 1;
  logic [65:0] unused_code;
  int          unused_length;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'($value$plusargs("inject=%d", inject_position));
    no_decimation = $test$plusargs("overflow");
    late_time = $test$plusargs("late_time");

    for (int p = 0; p < 256; p++)
      index_known[p] = 1'b0;
    model_clear();

    check_reference();
    for (int k = 0; k < 4; k++)
      model_encode(k, 1'b0, 64'd0, 1'b1, unused_code, unused_length);

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Capture 1: worked codes, mixed data, literal bursts, pause, history
    start_capture(3);
    directed_codes();
    live(300, MODE_MIX, 60, 80);
    threshold_run(336, 256);
    threshold_run(337, 255);
    live(200, MODE_HITS, 90, 100);
    live(400, MODE_LITERAL, 100, 100);
    pause_and_resume(12);
    live(200, MODE_DELTA, 80, 100);
    live(300, MODE_RAMP, 100, 100);
    live(200, MODE_MIX, 30, 20);
    history(128, MODE_MIX, 70);
    finish_capture(1'b1);
    read_all_entries(3);
    captures_done++;

    // Capture 2: sparse traffic, a two-page ring and an early end
    start_capture(2);
    live(150, MODE_MIX, 40, 30);
    history(3, MODE_MIX, 70);
    finish_capture(1'b0);
    read_all_entries(2);
    captures_done++;

    // Capture 3: long dense run through several page-ring wraps
    start_capture(5);
    live(1200, MODE_LITERAL, 100, 100);
    live(400, MODE_MIX, 90, 100);
    live(1500, MODE_DELTA, 100, 100);
    history(40, MODE_LITERAL, 100);
    finish_capture(1'b1);
    read_all_entries(5);
    captures_done++;

    // Capture 4: nothing but an end record
    start_capture(4);
    restart_pending = 1'b0;
    finish_capture(1'b1);
    read_all_entries(4);
    captures_done++;

    repeat (4) begin
      clock_cycle();
      drive_idle();
    end

    $display("writes %0d, codes %0d, index reads %0d, captures %0d", writes_checked, codes_checked,
             reads_checked, captures_done);
    $display("restart requests %0d, forced restarts %0d, backlog high %0d cycles", restarts_seen, forced_seen,
             high_cycles);
    $display("largest backlog %0d bits, end held %0d cycles", max_backlog, held_cycles);
    $display("reads against index writes %0d, backlog at a threshold %0d and %0d times", collisions,
             threshold_hits[0], threshold_hits[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
