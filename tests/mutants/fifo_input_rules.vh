// =============================================================================
// fifo_input_rules.vh    Clock and reset rules of the spill FIFO proofs
// =============================================================================

// Included at the end of a copy of tce_spill_fifo by each proof of the FIFO.
// Each register on a clock takes at its edge the value of its input one step
// of the global clock before, so the monitor keeps that one-step history.

reg       rule_trc_clk_past = 1'b0;
reg       rule_noc_clk_past = 1'b0;
reg       rule_trc_reset_past = 1'b1;
reg       rule_noc_reset_past = 1'b1;
reg [1:0] rule_trc_since_noc = 2'd0;
reg       rule_noc_since_trc = 1'b0;
reg [3:0] rule_trc_reset_edges = 4'd0;
reg [3:0] rule_noc_reset_edges = 4'd0;
reg [3:0] rule_trc_free_edges = 4'd15;
reg [3:0] rule_noc_free_edges = 4'd15;

wire rule_trc_edge = trc_clk & ~rule_trc_clk_past;
wire rule_noc_edge = noc_clk & ~rule_noc_clk_past;

always @($global_clock) begin
  rule_trc_clk_past       <= trc_clk;
  rule_noc_clk_past       <= noc_clk;
  rule_trc_reset_past     <= trc_reset;
  rule_noc_reset_past     <= noc_reset;
  if (rule_trc_edge)
    rule_noc_since_trc <= 1'b0;
  else if (rule_noc_edge)
    rule_noc_since_trc <= 1'b1;
  if (rule_noc_edge)
    rule_trc_since_noc <= 2'd0;
  else if (rule_trc_edge && rule_trc_since_noc != 2'd3)
    rule_trc_since_noc <= rule_trc_since_noc + 2'd1;
  if (!rule_trc_reset_past)
    rule_trc_reset_edges <= 4'd0;
  else if (rule_trc_edge && rule_trc_reset_edges != 4'd15)
    rule_trc_reset_edges <= rule_trc_reset_edges + 4'd1;
  if (!rule_noc_reset_past)
    rule_noc_reset_edges <= 4'd0;
  else if (rule_noc_edge && rule_noc_reset_edges != 4'd15)
    rule_noc_reset_edges <= rule_noc_reset_edges + 4'd1;
end

always @($global_clock) begin
  if (rule_trc_reset_past)
    rule_trc_free_edges <= 4'd0;
  else if (rule_trc_edge && rule_trc_free_edges != 4'd15)
    rule_trc_free_edges <= rule_trc_free_edges + 4'd1;
  if (rule_noc_reset_past)
    rule_noc_free_edges <= 4'd0;
  else if (rule_noc_edge && rule_noc_free_edges != 4'd15)
    rule_noc_free_edges <= rule_noc_free_edges + 4'd1;
end

// Interface rules
// scan_en is low, and each reset changes only at its own clock edge. The
// clocks keep their nominal order (clk_trc at 1.0 GHz, clk_noc at 800 MHz):
// at most two clk_trc edges between two clk_noc edges, and never two clk_noc
// edges without a clk_trc edge. Each reset is held for fifteen edges of its
// own clock, fewer than its minimum length gives. With RULE_RESET_GAP
// defined, a reset also stays released for eight edges before it is asserted
// again. That rule is not in the specifications (see the verification plan).
always @* begin
  assume (!scan_enable);
`ifdef RULE_RESET_GAP
  if (!rule_trc_reset_past && trc_reset)
    assume (rule_trc_free_edges >= 4'd8);
  if (!rule_noc_reset_past && noc_reset)
    assume (rule_noc_free_edges >= 4'd8);
`endif
  if (rule_trc_edge)
    assume (rule_trc_since_noc < 2'd2 && !rule_noc_edge);
  if (rule_noc_edge)
    assume (!rule_noc_since_trc);
  if (!rule_trc_edge)
    assume (trc_reset == rule_trc_reset_past);
  if (!rule_noc_edge)
    assume (noc_reset == rule_noc_reset_past);
  if (rule_trc_reset_past && !trc_reset)
    assume (rule_trc_reset_edges == 4'd15);
  if (rule_noc_reset_past && !noc_reset)
    assume (rule_noc_reset_edges == 4'd15);
end
