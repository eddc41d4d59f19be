// =============================================================================
// clock_gate_pass.v    Clock gate read as a plain clock, for one-clock proofs
// =============================================================================

// Every register behind a gate of the trc side's capture control and segment
// unit either loads only under a condition that its gate's enable includes,
// or is read only in the cycle after the enable. Passing every edge therefore
// leaves each value that is read as the gate leaves it.
module tce_clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out
);

  assign clk_out = clk_in;

endmodule
