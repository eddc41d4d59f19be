// =============================================================================
// tce_ring_scan_clock.v    Ring domain scan clock with one capture edge
// =============================================================================

module tce_ring_scan_clock (
  input  scan_clk,
  input  scan_mode,
  input  scan_en,
  output clk_out
);

  reg  capture_taken;
  wire enable;

  // Set by the first capture edge, cleared by the first shift edge
  always @(posedge scan_clk) begin
    capture_taken <= scan_mode & ~scan_en;
  end

  // The gate passes every shift edge and only the first capture edge (E0).
  // Later capture edges would clock the ring domain while OCC B pulses, at a
  // phase that changes from pattern to pattern.
  assign enable = scan_en | ~capture_taken;

  tce_clock_gate u_gate (
    .clk_in      (scan_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .clk_out     (clk_out)
  );

endmodule
