// =============================================================================
// tce_reset_sync.v    Three-flop reset synchronizer with test bypass
// =============================================================================

module tce_reset_sync (
  input  clk,
  input  reset_n,
  input  scan_mode,
  output reset
);

  reg meta_q;
  reg sync_q;
  reg reset_q;

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like data and both edges of the reset take effect at a clock edge.
  always @(posedge clk) begin
    meta_q  <= ~reset_n;
    sync_q  <= meta_q;
    reset_q <= sync_q;
  end

  // Test drives the reset straight from the pin
  assign reset = scan_mode ? ~reset_n : reset_q;

endmodule
