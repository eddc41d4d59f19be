// =============================================================================
// fifo_fill_rule.vh    Fill seen from clk_trc follows tce_fill_rule
// =============================================================================

// Included at the end of a copy of tce_spill_fifo for the proof, after the
// clock and reset rules, without the reset gap rule. The packer's writes are
// free under the write rule of tce_fill_rule, which the overflow proof
// proves of the packer. Without it the writes lap the read pointer and the
// fill wraps.

`include "fifo_input_rules.vh"

tce_fill_rule #(
  .FILL_RULE  (2),
  .WRITE_RULE (1)
) u_fill_rule (
  .clk   (trc_clk),
  .reset (trc_reset),
  .fill  (fill_q),
  .ready (noc_ready),
  .write (fifo_write_enable & fifo_write_close)
);
