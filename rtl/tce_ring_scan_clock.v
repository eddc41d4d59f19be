// =============================================================================
// tce_ring_scan_clock.v    Ring domain scan clock with one capture edge
// =============================================================================

module tce_ring_scan_clock (
  input  scan_clk,
  input  scan_en,
  input  capture_started,
  output clk_out
);

  wire enable;

  // The gate passes every shift edge and only the first capture edge (E0),
  // which also sets OCC A's trigger flop. Later capture edges would clock the
  // ring domain while OCC B pulses, at a phase that changes from pattern to
  // pattern.
  assign enable = scan_en | ~capture_started;

  tce_clock_gate u_gate (
    .clk_in      (scan_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .clk_out     (clk_out)
  );

endmodule
