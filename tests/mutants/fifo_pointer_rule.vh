// =============================================================================
// fifo_pointer_rule.vh    Write pointer jumps only while the noc side clears
// =============================================================================

// Included at the end of a copy of tce_spill_fifo for the proof, after the
// clock and reset rules. Without the reset gap rule the proof fails on rtl/
// (see the verification plan).

`define RULE_RESET_GAP
`include "fifo_input_rules.vh"

reg [7:0] rule_write_pointer_past = 8'd0;
reg       rule_clearing_past = 1'b0;

always @($global_clock) begin
  rule_write_pointer_past <= write_pointer_q;
  rule_clearing_past      <= clearing_q;
end

// Pointer rule of the paired clear
always @* begin
  if (write_pointer_q != rule_write_pointer_past && write_pointer_q != rule_write_pointer_past + 8'd1)
    assert (rule_clearing_past);
end
