// =============================================================================
// tce_reg_ring.v    Register ring node and configuration registers
// =============================================================================

module tce_reg_ring #(
  parameter DICT_DEPTH    = 8,
  parameter HISTORY_DEPTH = 128
) (
  input         scan_enable,

  input         ring_clk,
  input         ring_reset,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  output        occ_trc_two_pulses,
  output        occ_noc_two_pulses,

  input         trc_clk,
  input         trc_reset,
  output [33:0] capture_config,
  output [7:0]  buffer_page_count_minus_one,
  output        config_loaded,
  output        command_arm,
  output        command_trigger,
  output        command_stop,
  output        command_clear_status,
  input  [63:0] status,
  input  [47:0] trigger_time,
  output        index_read_request,
  output [7:0]  index_read_address,
  input         index_read_done,
  input  [63:0] index_read_data,

  input         noc_clk,
  input         noc_reset,
  output [27:0] noc_buffer_base,
  output [7:0]  noc_page_count_minus_one,
  output        noc_config_loaded,
  input  [63:0] noc_status
);

  // ===========================================================================
  // Codes
  // ===========================================================================

  localparam [1:0]  OP_WRITE = 2'd1;
  localparam [1:0]  OP_READ  = 2'd2;
  localparam [3:0]  LAST_BYTE = 4'd10;

  localparam [15:0] ADDRESS_ID             = 16'h0000;
  localparam [15:0] ADDRESS_COMMAND        = 16'h0001;
  localparam [15:0] ADDRESS_CAPTURE_CONFIG = 16'h0002;
  localparam [15:0] ADDRESS_BUFFER_CONFIG  = 16'h0003;
  localparam [15:0] ADDRESS_TEST_CONTROL   = 16'h0004;
  localparam [15:0] ADDRESS_RESET_STATUS   = 16'h0005;
  localparam [15:0] ADDRESS_STATUS         = 16'h0008;
  localparam [15:0] ADDRESS_TRIGGER_TIME   = 16'h0009;
  localparam [15:0] ADDRESS_NOC_STATUS     = 16'h000a;
  localparam [7:0]  ADDRESS_INDEX_PAGE     = 8'h01;

  // trc requests
  localparam [2:0]  TRC_COMMAND        = 3'd0;
  localparam [2:0]  TRC_CAPTURE_CONFIG = 3'd1;
  localparam [2:0]  TRC_BUFFER_CONFIG  = 3'd2;
  localparam [2:0]  TRC_STATUS         = 3'd3;
  localparam [2:0]  TRC_TRIGGER_TIME   = 3'd4;
  localparam [2:0]  TRC_INDEX          = 3'd5;

  // History depth in samples is 128 shifted left by the code
  localparam [1:0]  HISTORY_CODE = (HISTORY_DEPTH == 256) ? 2'd1 : 2'd0;
  localparam [63:0] ID_VALUE     = {32'h5443_4531, 14'd0, HISTORY_CODE, DICT_DEPTH[7:0], 8'd3};

  // ===========================================================================
  // Ring input and frame assembly
  // ===========================================================================

  reg         in_valid_q;
  reg  [7:0]  in_data_q;
  reg  [3:0]  in_position_q;
  reg         frame_served_q;
  reg  [1:0]  frame_op_q;
  reg  [15:0] frame_address_q;
  reg  [47:0] frame_data_q;

  wire        in_header;
  wire        in_last;
  wire        in_served;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid_q    <= 1'b0;
      in_data_q     <= 8'd0;
      in_position_q <= 4'd0;
    end else begin
      in_valid_q    <= ring_in_valid;
      in_data_q     <= ring_in_data;
      in_position_q <= (in_valid_q && in_position_q != LAST_BYTE) ? in_position_q + 4'd1 : 4'd0;
    end
  end

  assign in_header = in_valid_q & (in_position_q == 4'd0);
  assign in_last   = in_valid_q & (in_position_q == LAST_BYTE);
  assign in_served = ~in_data_q[7] & (in_data_q[3:0] == 4'd0) &
                     ((in_data_q[5:4] == OP_WRITE) | (in_data_q[5:4] == OP_READ));

  // No register holds more than bits 47:0, so bytes 9 and 10 are not kept
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_served_q  <= 1'b0;
      frame_op_q      <= 2'd0;
      frame_address_q <= 16'd0;
      frame_data_q    <= 48'd0;
    end else if (in_valid_q) begin
      if (in_header) begin
        frame_served_q <= in_served;
        frame_op_q     <= in_data_q[5:4];
      end
      if (in_position_q == 4'd1)
        frame_address_q[15:8] <= in_data_q;
      if (in_position_q == 4'd2)
        frame_address_q[7:0] <= in_data_q;
      if (in_position_q >= 4'd3 && in_position_q <= 4'd8)
        frame_data_q <= {in_data_q, frame_data_q[47:8]};
    end
  end

  // ===========================================================================
  // Access decode
  // ===========================================================================

  wire [47:0] frame_value;
  wire        access_start;
  wire        access_write;
  wire        access_read;
  wire        is_id;
  wire        is_command;
  wire        is_capture_config;
  wire        is_buffer_config;
  wire        is_test_control;
  wire        is_reset_status;
  wire        is_status;
  wire        is_trigger_time;
  wire        is_noc_status;
  wire        is_index;
  wire        mapped;
  wire        needs_trc;
  wire        needs_noc;
  wire        trc_busy;
  wire        noc_busy;
  wire        trc_in_reset;
  wire        noc_in_reset;
  wire        trc_free;
  wire        noc_free;
  wire        trc_start;
  wire        noc_start;
  wire [2:0]  trc_select;
  wire [33:0] trc_value;
  wire [63:0] local_value;

  assign frame_value  = frame_data_q;
  assign access_start = in_last & frame_served_q;
  assign access_write = (frame_op_q == OP_WRITE);
  assign access_read  = (frame_op_q == OP_READ);

  assign is_id             = (frame_address_q == ADDRESS_ID);
  assign is_command        = (frame_address_q == ADDRESS_COMMAND);
  assign is_capture_config = (frame_address_q == ADDRESS_CAPTURE_CONFIG);
  assign is_buffer_config  = (frame_address_q == ADDRESS_BUFFER_CONFIG);
  assign is_test_control   = (frame_address_q == ADDRESS_TEST_CONTROL);
  assign is_reset_status   = (frame_address_q == ADDRESS_RESET_STATUS);
  assign is_status         = (frame_address_q == ADDRESS_STATUS);
  assign is_trigger_time   = (frame_address_q == ADDRESS_TRIGGER_TIME);
  assign is_noc_status     = (frame_address_q == ADDRESS_NOC_STATUS);
  assign is_index          = (frame_address_q[15:8] == ADDRESS_INDEX_PAGE);

  assign mapped = is_id | is_command | is_capture_config | is_buffer_config | is_test_control |
                  is_reset_status | is_status | is_trigger_time | is_noc_status | is_index;

  // Writes to read-only registers and reads of the ring copies stay local
  assign needs_trc = (access_write & (is_command | is_capture_config | is_buffer_config)) |
                     (access_read & (is_status | is_trigger_time | is_index));
  assign needs_noc = (access_write & is_buffer_config) | (access_read & is_noc_status);

  assign trc_free  = ~trc_busy & ~trc_in_reset;
  assign noc_free  = ~noc_busy & ~noc_in_reset;
  assign trc_start = access_start & needs_trc & trc_free;
  assign noc_start = access_start & needs_noc & noc_free;

  assign trc_select = is_command        ? TRC_COMMAND :
                      is_capture_config ? TRC_CAPTURE_CONFIG :
                      is_buffer_config  ? TRC_BUFFER_CONFIG :
                      is_status         ? TRC_STATUS :
                      is_trigger_time   ? TRC_TRIGGER_TIME :
                                          TRC_INDEX;

  // Only the fields that trc keeps are sent
  assign trc_value = is_buffer_config ? {26'd0, frame_value[47:40]} :
                     is_index         ? {26'd0, frame_address_q[7:0]} :
                                        frame_value[33:0];

  // ===========================================================================
  // Ring registers
  // ===========================================================================

  reg  [33:0] capture_copy_q;
  reg  [35:0] buffer_copy_q;
  reg  [1:0]  test_control_q;
  reg  [1:0]  reset_status_q;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      capture_copy_q <= 34'd0;
      buffer_copy_q  <= 36'd0;
      test_control_q <= 2'd0;
    end else if (access_start && access_write) begin
      if (is_capture_config)
        capture_copy_q <= frame_value[33:0];
      if (is_buffer_config)
        buffer_copy_q <= frame_value[47:12];
      if (is_test_control)
        test_control_q <= frame_value[1:0];
    end
  end

  // A reset still in progress sets its bit again after a clear
  always @(posedge ring_clk) begin
    if (ring_reset)
      reset_status_q <= 2'd0;
    else if (access_start && access_write && is_reset_status)
      reset_status_q <= (reset_status_q & ~frame_value[1:0]) | {noc_in_reset, trc_in_reset};
    else
      reset_status_q <= reset_status_q | {noc_in_reset, trc_in_reset};
  end

  assign local_value = is_id             ? ID_VALUE :
                       is_capture_config ? {30'd0, capture_copy_q} :
                       is_buffer_config  ? {16'd0, buffer_copy_q, 12'd0} :
                       is_test_control   ? {62'd0, test_control_q} :
                       is_reset_status   ? {62'd0, reset_status_q} :
                                           64'd0;

  assign occ_trc_two_pulses = test_control_q[0];
  assign occ_noc_two_pulses = test_control_q[1];

  // ===========================================================================
  // Access state
  // ===========================================================================

  reg         access_valid_q;
  reg         access_error_q;
  reg         access_wait_trc_q;
  reg         access_wait_noc_q;
  reg         access_read_q;
  reg  [63:0] access_data_q;

  wire        trc_done;
  wire        trc_error;
  wire [63:0] trc_response;
  wire        noc_done;
  wire        noc_error;
  wire [63:0] noc_response;
  wire        trc_answer;
  wire        noc_answer;
  wire        header_launch;
  wire        access_failed;
  wire [63:0] access_result;

  assign trc_answer = access_wait_trc_q & trc_done;
  assign noc_answer = access_wait_noc_q & noc_done;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      access_valid_q    <= 1'b0;
      access_error_q    <= 1'b0;
      access_wait_trc_q <= 1'b0;
      access_wait_noc_q <= 1'b0;
      access_read_q     <= 1'b0;
      access_data_q     <= 64'd0;
    end else if (access_start) begin
      access_valid_q    <= 1'b1;
      access_error_q    <= ~mapped | (needs_trc & ~trc_free) | (needs_noc & ~noc_free);
      access_wait_trc_q <= trc_start;
      access_wait_noc_q <= noc_start;
      access_read_q     <= access_read;
      access_data_q     <= local_value;
    end else if (header_launch) begin
      access_valid_q    <= 1'b0;
      access_error_q    <= 1'b0;
      access_wait_trc_q <= 1'b0;
      access_wait_noc_q <= 1'b0;
    end else begin
      if (trc_answer) begin
        access_wait_trc_q <= 1'b0;
        access_error_q    <= access_error_q | trc_error;
        if (access_read_q)
          access_data_q <= trc_response;
      end
      if (noc_answer) begin
        access_wait_noc_q <= 1'b0;
        access_error_q    <= access_error_q | noc_error;
        if (access_read_q)
          access_data_q <= noc_response;
      end
    end
  end

  // An answer that arrives in the cycle of the header launch still counts.
  // Later ones are dropped and the frame leaves with the error bit.
  assign access_failed = ~access_valid_q | access_error_q |
                         (access_wait_trc_q & ~trc_done) | (access_wait_noc_q & ~noc_done) |
                         (trc_answer & trc_error) | (noc_answer & noc_error);

  assign access_result = trc_answer ? trc_response :
                         noc_answer ? noc_response :
                                      access_data_q;

  // ===========================================================================
  // Delay line and ring output
  // ===========================================================================

  reg  [8:0]  delay_q [0:14];
  reg         out_valid_q;
  reg  [7:0]  out_data_q;
  reg  [3:0]  out_position_q;
  reg         reply_read_q;
  reg  [63:0] reply_q;

  wire        line_valid;
  wire [7:0]  line_data;
  wire [3:0]  line_position;
  wire        line_served;
  wire        line_forward;
  wire        line_reply;
  wire [7:0]  header_byte;
  wire [7:0]  out_byte;

  integer s;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      for (s = 0; s < 15; s = s + 1)
        delay_q[s] <= 9'd0;
    end else begin
      delay_q[0] <= {in_valid_q, in_data_q};
      for (s = 1; s < 15; s = s + 1)
        delay_q[s] <= delay_q[s-1];
    end
  end

  assign line_valid    = delay_q[14][8];
  assign line_data     = delay_q[14][7:0];
  assign line_position = (out_valid_q && out_position_q != LAST_BYTE) ? out_position_q + 4'd1 : 4'd0;
  assign line_served   = ~line_data[7] & (line_data[3:0] == 4'd0) &
                         ((line_data[5:4] == OP_WRITE) | (line_data[5:4] == OP_READ));
  assign line_forward  = ~line_data[7] & (line_data[3:0] != 4'd0);
  assign header_launch = line_valid & (line_position == 4'd0) & line_served;
  assign line_reply    = line_valid & reply_read_q & (line_position >= 4'd3);

  assign header_byte = line_served  ? {1'b1, access_failed, line_data[5:0]} :
                       line_forward ? {line_data[7:4], line_data[3:0] - 4'd1} :
                                      line_data;

  assign out_byte = (line_position == 4'd0) ? header_byte :
                    line_reply              ? reply_q[7:0] :
                                              line_data;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q    <= 1'b0;
      out_data_q     <= 8'd0;
      out_position_q <= 4'd0;
    end else begin
      out_valid_q    <= line_valid;
      out_data_q     <= line_valid ? out_byte : 8'd0;
      out_position_q <= line_position;
    end
  end

  // Read data of a served frame, shifted out from byte 3
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      reply_read_q <= 1'b0;
      reply_q      <= 64'd0;
    end else if (line_valid && line_position == 4'd0) begin
      reply_read_q <= header_launch & (line_data[5:4] == OP_READ);
      reply_q      <= access_failed ? 64'd0 : access_result;
    end else if (line_reply) begin
      reply_q <= {8'd0, reply_q[63:8]};
    end
  end

  // Nothing is driven from the first edge of a reset
  assign ring_out_valid = out_valid_q & ~ring_reset;
  assign ring_out_data  = out_data_q;

  // ===========================================================================
  // Handshakes
  // ===========================================================================

  wire        trc_request;
  wire [36:0] trc_request_data;
  reg         trc_answer_ready;
  reg  [63:0] trc_answer_data;

  tce_handshake #(
    .REQUEST_WIDTH  (37),
    .RESPONSE_WIDTH (64)
  ) u_trc_handshake (
    .source_clk           (ring_clk),
    .source_reset         (ring_reset),
    .source_request       (trc_start),
    .source_request_data  ({trc_select, trc_value}),
    .source_busy          (trc_busy),
    .source_done          (trc_done),
    .source_error         (trc_error),
    .source_response_data (trc_response),
    .target_in_reset      (trc_in_reset),
    .target_clk           (trc_clk),
    .target_reset         (trc_reset),
    .target_request       (trc_request),
    .target_request_data  (trc_request_data),
    .target_done          (trc_answer_ready),
    .target_response_data (trc_answer_data)
  );

  wire        noc_request;
  wire [36:0] noc_request_data;
  reg         noc_answer_ready;
  reg  [63:0] noc_answer_data;

  tce_handshake #(
    .REQUEST_WIDTH  (37),
    .RESPONSE_WIDTH (64)
  ) u_noc_handshake (
    .source_clk           (ring_clk),
    .source_reset         (ring_reset),
    .source_request       (noc_start),
    .source_request_data  ({access_write, frame_value[47:12]}),
    .source_busy          (noc_busy),
    .source_done          (noc_done),
    .source_error         (noc_error),
    .source_response_data (noc_response),
    .target_in_reset      (noc_in_reset),
    .target_clk           (noc_clk),
    .target_reset         (noc_reset),
    .target_request       (noc_request),
    .target_request_data  (noc_request_data),
    .target_done          (noc_answer_ready),
    .target_response_data (noc_answer_data)
  );

  // ===========================================================================
  // trc side
  // ===========================================================================

  reg         trc_pending_q;
  reg  [36:0] trc_payload_q;
  reg         index_wait_q;
  reg         index_request_q;
  reg  [33:0] capture_config_q;
  reg         capture_loaded_q;
  reg  [7:0]  page_count_q;
  reg         buffer_loaded_q;
  reg  [3:0]  command_q;

  wire [2:0]  trc_payload_select;
  wire        trc_write;

  // The held request is copied once, on the synchronized toggle
  always @(posedge trc_clk) begin
    if (trc_reset) begin
      trc_pending_q <= 1'b0;
      trc_payload_q <= 37'd0;
    end else begin
      trc_pending_q <= trc_request;
      if (trc_request)
        trc_payload_q <= trc_request_data;
    end
  end

  assign trc_payload_select = trc_payload_q[36:34];
  assign trc_write          = trc_pending_q & (trc_payload_select <= TRC_BUFFER_CONFIG);

  // Copy clock
  // The configuration copies and the answer register change only in a reset
  // and in the cycles after a request, so they take a gated clock.
  wire trc_copy_clock;

  tce_clock_gate u_trc_copy_gate (
    .clk_in      (trc_clk),
    .enable      (trc_reset | trc_pending_q | (index_wait_q & index_read_done)),
    .test_enable (scan_enable),
    .clk_out     (trc_copy_clock)
  );

  // Configuration copies and commands
  always @(posedge trc_clk) begin
    if (trc_reset) begin
      capture_loaded_q <= 1'b0;
      buffer_loaded_q  <= 1'b0;
      command_q        <= 4'd0;
    end else begin
      command_q <= 4'd0;
      if (trc_pending_q && trc_payload_select == TRC_COMMAND)
        command_q <= trc_payload_q[3:0];
      if (trc_pending_q && trc_payload_select == TRC_CAPTURE_CONFIG)
        capture_loaded_q <= 1'b1;
      if (trc_pending_q && trc_payload_select == TRC_BUFFER_CONFIG)
        buffer_loaded_q <= 1'b1;
    end
  end

  always @(posedge trc_copy_clock) begin
    if (trc_reset) begin
      capture_config_q <= 34'd0;
      page_count_q     <= 8'd0;
    end else begin
      if (trc_pending_q && trc_payload_select == TRC_CAPTURE_CONFIG)
        capture_config_q <= trc_payload_q[33:0];
      if (trc_pending_q && trc_payload_select == TRC_BUFFER_CONFIG)
        page_count_q <= trc_payload_q[7:0];
    end
  end

  // Index read
  always @(posedge trc_clk) begin
    if (trc_reset) begin
      index_request_q <= 1'b0;
      index_wait_q    <= 1'b0;
    end else begin
      index_request_q <= trc_pending_q & (trc_payload_select == TRC_INDEX);
      if (index_request_q)
        index_wait_q <= 1'b1;
      else if (index_read_done)
        index_wait_q <= 1'b0;
    end
  end

  // Answer
  always @(posedge trc_clk) begin
    if (trc_reset)
      trc_answer_ready <= 1'b0;
    else
      trc_answer_ready <= trc_write | (trc_pending_q & (trc_payload_select == TRC_STATUS)) |
                          (trc_pending_q & (trc_payload_select == TRC_TRIGGER_TIME)) |
                          (index_wait_q & index_read_done);
  end

  always @(posedge trc_copy_clock) begin
    if (trc_reset)
      trc_answer_data <= 64'd0;
    else if (trc_pending_q && trc_payload_select == TRC_STATUS)
      trc_answer_data <= status;
    else if (trc_pending_q && trc_payload_select == TRC_TRIGGER_TIME)
      trc_answer_data <= {16'd0, trigger_time};
    else if (index_wait_q && index_read_done)
      trc_answer_data <= index_read_data;
  end

  assign capture_config              = capture_config_q;
  assign buffer_page_count_minus_one = page_count_q;
  assign config_loaded               = capture_loaded_q & buffer_loaded_q;
  assign command_arm                 = command_q[0];
  assign command_trigger             = command_q[1];
  assign command_stop                = command_q[2];
  assign command_clear_status        = command_q[3];
  assign index_read_request          = index_request_q;
  assign index_read_address          = trc_payload_q[7:0];

  // ===========================================================================
  // noc side
  // ===========================================================================

  reg         noc_pending_q;
  reg  [36:0] noc_payload_q;
  reg  [27:0] noc_base_q;
  reg  [7:0]  noc_pages_q;
  reg         noc_loaded_q;

  always @(posedge noc_clk) begin
    if (noc_reset) begin
      noc_pending_q <= 1'b0;
      noc_payload_q <= 37'd0;
    end else begin
      noc_pending_q <= noc_request;
      if (noc_request)
        noc_payload_q <= noc_request_data;
    end
  end

  // Copy clock
  wire noc_copy_clock;

  tce_clock_gate u_noc_copy_gate (
    .clk_in      (noc_clk),
    .enable      (noc_reset | noc_pending_q),
    .test_enable (scan_enable),
    .clk_out     (noc_copy_clock)
  );

  always @(posedge noc_copy_clock) begin
    if (noc_reset) begin
      noc_base_q   <= 28'd0;
      noc_pages_q  <= 8'd0;
      noc_loaded_q <= 1'b0;
    end else if (noc_pending_q && noc_payload_q[36]) begin
      noc_base_q   <= noc_payload_q[27:0];
      noc_pages_q  <= noc_payload_q[35:28];
      noc_loaded_q <= 1'b1;
    end
  end

  always @(posedge noc_clk) begin
    if (noc_reset)
      noc_answer_ready <= 1'b0;
    else
      noc_answer_ready <= noc_pending_q;
  end

  // The gate opens only in a reset or for a pending request
  always @(posedge noc_copy_clock) begin
    if (noc_reset)
      noc_answer_data <= 64'd0;
    else
      noc_answer_data <= noc_status;
  end

  assign noc_buffer_base          = noc_base_q;
  assign noc_page_count_minus_one = noc_pages_q;
  assign noc_config_loaded        = noc_loaded_q;

endmodule
