// =============================================================================
// tce_handshake.v    Toggle request and answer with held data
// =============================================================================

module tce_handshake #(
  parameter REQUEST_WIDTH  = 1,
  parameter RESPONSE_WIDTH = 1
) (
  input                       source_clk,
  input                       source_reset,
  input                       source_request,
  input  [REQUEST_WIDTH-1:0]  source_request_data,
  output                      source_busy,
  output                      source_done,
  output                      source_error,
  output [RESPONSE_WIDTH-1:0] source_response_data,
  output                      target_in_reset,

  input                       target_clk,
  input                       target_reset,
  output                      target_request,
  output [REQUEST_WIDTH-1:0]  target_request_data,
  input                       target_done,
  input  [RESPONSE_WIDTH-1:0] target_response_data
);

  // ===========================================================================
  // Source side
  // ===========================================================================

  reg                      request_toggle_q;
  reg  [REQUEST_WIDTH-1:0] request_data_q;
  reg                      busy_q;
  reg                      answer_seen_q;
  reg                      done_q;
  reg                      error_q;
  reg [RESPONSE_WIDTH-1:0] response_q;

  reg                      request_seen_q;
  reg                      request_q;
  reg                      answer_toggle_q;
  reg                      reset_delayed_q;
  reg [RESPONSE_WIDTH-1:0] target_response_data_q;

  wire answer_toggle;
  wire answer_toggle_sync;
  wire target_reset_sync;
  wire source_hold;
  wire answer_event;
  wire request_taken;

  tce_sync #(
    .WIDTH (2)
  ) u_source_sync (
    .clk (source_clk),
    .d   ({answer_toggle, target_reset}),
    .q   ({answer_toggle_sync, target_reset_sync})
  );

  assign source_hold   = source_reset | target_reset_sync;
  assign answer_event  = ~source_hold & (answer_toggle_sync != answer_seen_q);
  assign request_taken = source_request & ~busy_q & ~target_reset_sync;

  // Request toggle and held data
  always @(posedge source_clk) begin
    if (source_reset) begin
      request_toggle_q <= 1'b0;
      request_data_q   <= {REQUEST_WIDTH{1'b0}};
    end else if (request_taken) begin
      request_toggle_q <= ~request_toggle_q;
      request_data_q   <= source_request_data;
    end
  end

  // While either side is in reset the last-seen answer follows the
  // synchronizer, so the end of a reset never looks like an answer.
  always @(posedge source_clk) begin
    if (source_hold)
      answer_seen_q <= answer_toggle_sync;
    else if (answer_event)
      answer_seen_q <= answer_toggle_sync;
  end

  // Outstanding request
  always @(posedge source_clk) begin
    if (source_reset) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end else if (busy_q && target_reset_sync) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b1;
      error_q <= 1'b1;
    end else if (busy_q && answer_event) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b1;
      error_q <= 1'b0;
    end else begin
      busy_q  <= busy_q | request_taken;
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end
  end

  always @(posedge source_clk) begin
    if (source_reset)
      response_q <= {RESPONSE_WIDTH{1'b0}};
    else if (busy_q && answer_event)
      response_q <= target_response_data_q;
  end

  assign source_busy          = busy_q;
  assign source_done          = done_q;
  assign source_error         = error_q;
  assign source_response_data = response_q;
  assign target_in_reset      = target_reset_sync;

  // ===========================================================================
  // Target side
  // ===========================================================================

  wire request_toggle_sync;
  wire source_reset_sync;
  wire target_hold;
  wire request_event;

  tce_sync #(
    .WIDTH (2)
  ) u_target_sync (
    .clk (target_clk),
    .d   ({request_toggle_q, source_reset}),
    .q   ({request_toggle_sync, source_reset_sync})
  );

  assign target_hold   = target_reset | source_reset_sync;
  assign request_event = ~target_hold & (request_toggle_sync != request_seen_q);

  always @(posedge target_clk) begin
    if (target_hold)
      request_seen_q <= request_toggle_sync;
    else if (request_event)
      request_seen_q <= request_toggle_sync;
  end

  always @(posedge target_clk) begin
    if (target_hold)
      request_q <= 1'b0;
    else
      request_q <= request_event;
  end

  // Answer toggle and held response
  always @(posedge target_clk) begin
    reset_delayed_q <= target_reset;
  end

  // The answer toggle clears one cycle into the reset, so that the source
  // always sees the reset state change before the toggle does.
  always @(posedge target_clk) begin
    if (target_reset && reset_delayed_q)
      answer_toggle_q <= 1'b0;
    else if (!target_reset && target_done)
      answer_toggle_q <= ~answer_toggle_q;
  end

  // Held data only, qualified by the answer toggle. It keeps its value
  // through a target reset, because an answer given just before the reset
  // may still be on its way to the source.
  always @(posedge target_clk) begin
    if (!target_reset && target_done)
      target_response_data_q <= target_response_data;
  end

  assign answer_toggle       = answer_toggle_q;
  assign target_request      = request_q;
  assign target_request_data = request_data_q;

endmodule
