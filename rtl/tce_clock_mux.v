// =============================================================================
// tce_clock_mux.v    Static two-input clock select
// =============================================================================

module tce_clock_mux (
  input  clk_a,
  input  clk_b,
  input  select_b,
  output clk_out
);

  wire select_a;

  // The kit has no 2:1 mux, so one AO22 takes the clocks and the inverter sits on the static select only.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_b),
    .Y (select_a)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (select_a),
    .B1 (clk_b),
    .B2 (select_b),
    .Y  (clk_out)
  );

endmodule
