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

  // Test bypass
  // Test drives the reset straight from the pin. The select is built from
  // kit cells, so that scan_mode low cuts the pin's path in the netlist as
  // well as in function; synthesis had kept a redundant term open to it.
  wire pin_reset;
  wire scan_mode_n;

  INVx1_ASAP7_75t_R u_pin_inv (
    .A (reset_n),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (pin_reset),
    .A2 (scan_mode),
    .B1 (reset_q),
    .B2 (scan_mode_n),
    .Y  (reset)
  );

endmodule
