// =============================================================================
// tce_occ.v    On-chip clock controller for one fast clock
// =============================================================================

module tce_occ (
  input  fast_clk,
  input  scan_clk,
  input  scan_mode,
  input  scan_en,
  input  pulse_count,
  input  external_start,
  input  start,
  output done,
  output capture_started,
  output clk_out
);

  // ---------------------------------------------------------------------------
  // Capture trigger
  // ---------------------------------------------------------------------------

  reg  capture_request;
  wire trigger;
  wire trigger_sync;

  always @(posedge scan_clk) begin
    if (scan_en)
      capture_request <= 1'b0;
    else
      capture_request <= scan_mode;
  end

  assign trigger         = external_start ? start : capture_request;
  assign capture_started = capture_request;

  tce_sync #(
    .WIDTH (1)
  ) u_trigger_sync (
    .clk (fast_clk),
    .d   (trigger),
    .q   (trigger_sync)
  );

  // ---------------------------------------------------------------------------
  // Pulse train
  // ---------------------------------------------------------------------------

  reg  pulse_active;
  reg  pulses_left;
  reg  train_ended;
  reg  done_q;
  wire train_clear;

  assign train_clear = ~scan_mode | ~trigger_sync;

  // pulse_count is read without a synchronizer because its ring register holds still through capture.
  always @(posedge fast_clk) begin
    if (train_clear) begin
      pulse_active <= 1'b0;
      pulses_left  <= 1'b0;
      train_ended  <= 1'b0;
    end else if (!pulse_active && !train_ended) begin
      pulse_active <= 1'b1;
      pulses_left  <= pulse_count;
    end else if (pulse_active && pulses_left) begin
      pulses_left  <= 1'b0;
    end else if (pulse_active) begin
      pulse_active <= 1'b0;
      train_ended  <= 1'b1;
    end
  end

  // Raised one cycle after the enable falls, once the last pulse has ended
  always @(posedge fast_clk) begin
    if (train_clear)
      done_q <= 1'b0;
    else
      done_q <= train_ended;
  end

  assign done = done_q;

  // ---------------------------------------------------------------------------
  // Clock path
  // ---------------------------------------------------------------------------

  wire fast_enable;
  wire shift_enable;
  wire fast_gated;
  wire scan_gated;

  // scan_en also closes the fast gate. A train that outlives its window is then cut instead of merging with a
  // shift pulse, and the gate stays shut in shift even before the pulse logic has been cleared.
  assign fast_enable  = ~scan_mode | (pulse_active & ~scan_en);
  assign shift_enable = scan_mode & scan_en;

  tce_clock_gate u_fast_gate (
    .clk_in      (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .clk_out     (fast_gated)
  );

  tce_clock_gate u_scan_gate (
    .clk_in      (scan_clk),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .clk_out     (scan_gated)
  );

  // Both gates are latch-based and never open together, so a plain OR joins the two clocks without a glitch.
  OR2x2_ASAP7_75t_R u_clock_or (
    .A (fast_gated),
    .B (scan_gated),
    .Y (clk_out)
  );

endmodule
