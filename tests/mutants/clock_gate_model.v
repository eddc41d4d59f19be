// =============================================================================
// clock_gate_model.v    Latch clock gate for the proofs
// =============================================================================

// The kit cell has no model that the proofs read, so the gate is written out
// as its latch and AND.
module tce_clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out
);

  reg enable_latch;

  always @*
    if (!clk_in)
      enable_latch = enable | test_enable;

  assign clk_out = clk_in & enable_latch;

endmodule
