// =============================================================================
// occ_clock_monitor.sv    Phase and pulse monitor on one OCC output
// =============================================================================

`timescale 1ns/1ps

module occ_clock_monitor #(
  parameter NAME = "occ"
) (
  input clk_out,
  input fast_clk,
  input scan_clk,
  input scan_mode,
  input capture_window,
  input checking
);

  localparam real TOLERANCE_NS = 0.002;

  // The testbench sets the fast period of the grade before checking starts
  real fast_period_ns = 0.0;

  function automatic real half_ns();
    half_ns = fast_period_ns / 2.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Results read by the testbench
  // ---------------------------------------------------------------------------

  int  total_rises          = 0;
  int  window_pulses        = 0;
  int  window_rate_errors   = 0;
  int  phase_errors         = 0;
  int  alignment_errors     = 0;
  int  unknown_errors       = 0;
  real last_rise            = 0.0;
  real last_fall            = 0.0;
  real first_window_rise    = 0.0;
  real min_high             = 1.0e9;
  real min_low              = 1.0e9;
  real min_low_into_capture = 1.0e9;
  real min_low_out_capture  = 1.0e9;
  real min_high_at_switch   = 1.0e9;

  bit  have_rise            = 0;
  bit  have_fall            = 0;
  bit  last_pulse_captured  = 0;
  bit  pulse_at_switch      = 0;
  real previous_high        = 0.0;

  function automatic real smaller(input real a, input real b);
    smaller = (a < b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Rising edge
  // ---------------------------------------------------------------------------

  always @(posedge clk_out) begin
    real now;
    real low;
    now = $realtime;
    low = now - last_fall;
    pulse_at_switch = 0;

    if (checking && have_fall) begin
      min_low = smaller(min_low, low);
      if (low < half_ns() - TOLERANCE_NS) begin
        phase_errors++;
        $display("ERROR %0s low phase of %0.3f ns ends at %0.3f ns", NAME, low, now);
      end
    end

    if (capture_window) begin
      window_pulses++;
      if (window_pulses == 1) begin
        first_window_rise = now;
        pulse_at_switch   = 1;
        if (have_fall)
          min_low_into_capture = smaller(min_low_into_capture, low);
        if (have_rise)
          min_high_at_switch = smaller(min_high_at_switch, previous_high);
      end else if ((now - last_rise > fast_period_ns + TOLERANCE_NS) ||
                   (now - last_rise < fast_period_ns - TOLERANCE_NS)) begin
        window_rate_errors++;
        $display("ERROR %0s capture pulses %0.3f ns apart at %0.3f ns", NAME, now - last_rise, now);
      end
      if (fast_clk !== 1'b1) begin
        alignment_errors++;
        $display("ERROR %0s capture pulse at %0.3f ns not on a fast clock edge", NAME, now);
      end
      last_pulse_captured = 1;
    end else begin
      if (last_pulse_captured) begin
        pulse_at_switch = 1;
        min_low_out_capture = smaller(min_low_out_capture, low);
        min_high_at_switch  = smaller(min_high_at_switch, previous_high);
      end
      if ((scan_mode && scan_clk !== 1'b1) || (!scan_mode && fast_clk !== 1'b1)) begin
        alignment_errors++;
        $display("ERROR %0s edge at %0.3f ns matches neither selected clock", NAME, now);
      end
      last_pulse_captured = 0;
    end

    total_rises++;
    last_rise = now;
    have_rise = 1;
  end

  // ---------------------------------------------------------------------------
  // Falling edge
  // ---------------------------------------------------------------------------

  always @(negedge clk_out) begin
    real now;
    real high;
    now  = $realtime;
    high = now - last_rise;

    if (checking && have_rise) begin
      min_high = smaller(min_high, high);
      if (high < half_ns() - TOLERANCE_NS) begin
        phase_errors++;
        $display("ERROR %0s high phase of %0.3f ns ends at %0.3f ns", NAME, high, now);
      end
      if (last_pulse_captured && ((high > half_ns() + TOLERANCE_NS) || (high < half_ns() - TOLERANCE_NS))) begin
        window_rate_errors++;
        $display("ERROR %0s capture pulse high for %0.3f ns at %0.3f ns", NAME, high, now);
      end
      if (pulse_at_switch)
        min_high_at_switch = smaller(min_high_at_switch, high);
    end

    previous_high = high;
    last_fall     = now;
    have_fall     = 1;
  end

  // ---------------------------------------------------------------------------
  // Unknown clock
  // ---------------------------------------------------------------------------

  always @(clk_out) begin
    if (checking && $isunknown(clk_out)) begin
      unknown_errors++;
      $display("ERROR %0s clock unknown at %0.3f ns", NAME, $realtime);
    end
  end

endmodule
