// =============================================================================
// fill_rule.v    Rules of the FIFO fill seen from clk_trc and of its writes
// =============================================================================

// Fill rule: the fill that the trc side sees is 0 after a cycle of trc
// reset, and rises by at most the words closed by the packer in the cycle
// before (none while it holds the 128 of a jump, below), except that it
// reads 128 while the noc side clears. After such a
// jump to 128, noc_ready is low in that cycle or within the next LIMIT
// cycles. When the fill leaves such a 128, it is at most the word closed in
// the cycle before, since a clear ends with both pointers at 0.
//
// Write rule: the packer closes a word only while the fill is under 128, or
// while the fill holds the 128 of a jump, when the FIFO ignores the write.
// This is the block specification's "the FIFO never overflows" (section
// 6.5).
//
// Each proof takes each rule as an assertion (2), as an assumption (1) or
// not at all (0). The FIFO proof asserts the fill rule and assumes the write
// rule, the overflow proof asserts the write rule and assumes the fill rule,
// and the index offset proof assumes the fill rule. Each rule at a cycle
// rests only on the other at earlier cycles or at the same cycle, so
// together they hold in every cycle (see the verification plan).
// With LOOSE set, the fill rule is taken in a weaker form that the full rule
// implies: the fill rises by at most one word a cycle, except for a jump to
// 128 that noc_ready answers as above. The index offset proof needs no more.
module tce_fill_rule #(
  parameter       FILL_RULE  = 2,
  parameter       WRITE_RULE = 1,
  parameter       LOOSE      = 0,
  parameter [2:0] LIMIT      = 3'd3
) (
  input       clk,
  input       reset,
  input [7:0] fill,
  input       ready,
  input       write
);

  reg       started = 1'b0;
  reg [7:0] fill_past;
  reg       write_past;
  reg       reset_past;
  reg [2:0] age = 3'd0;
  reg       held_past = 1'b0;

  wire [8:0] step_limit;
  wire       jump;
  wire       held;
  wire       fill_ok;
  wire       write_ok;
  reg  [2:0] age_now;

  // A write while the fill holds the 128 of a jump is ignored by the FIFO
  assign step_limit = LOOSE ? {1'b0, fill_past} + 9'd1 :
                              {1'b0, fill_past} + {8'd0, write_past & ~held_past};
  assign jump       = started & ({1'b0, fill} > step_limit);

  // The fill holds the 128 of a jump
  assign held = (fill == 8'd128) & (jump | held_past);

  // Cycles since the oldest jump that noc_ready has not yet answered
  always @* begin
    if (!ready)
      age_now = 3'd0;
    else if (age != 3'd0)
      age_now = (age == 3'd7) ? 3'd7 : age + 3'd1;
    else if (jump)
      age_now = 3'd1;
    else
      age_now = 3'd0;
  end

  // A clear ends with both pointers at 0, so the fill that follows a held
  // 128 is at most the word closed in the cycle before
  wire step_ok;
  wire age_ok;
  wire reset_ok;
  wire exit_ok;

  assign step_ok  = ~jump | (fill == 8'd128);
  assign age_ok   = age_now <= LIMIT;
  assign reset_ok = LOOSE | ~started | ~reset_past | (fill == 8'd0);
  assign exit_ok  = LOOSE | ~held_past | (fill == 8'd128) | (fill <= {7'd0, write_past});
  assign fill_ok  = step_ok & age_ok & reset_ok & exit_ok;
  // The first cycle is left out: in the proofs that start in reset, the
  // packer's registers take their reset values at its end
  assign write_ok = ~started | ~write | (fill < 8'd128) | held;

  always @(posedge clk) begin
    started    <= 1'b1;
    fill_past  <= fill;
    write_past <= write;
    reset_past <= reset;
    age        <= age_now;
    held_past  <= held;
  end

  // One property for each rule, so that the prover works on a single output
  generate
    if (FILL_RULE == 2) begin : g_fill_check
      always @* assert (fill_ok);
    end else if (FILL_RULE == 1) begin : g_fill_assume
      // Taken part by part, which the prover handles better as constraints
      always @* begin
        assume (step_ok);
        assume (age_ok);
        assume (reset_ok);
        assume (exit_ok);
      end
    end
    if (WRITE_RULE == 2) begin : g_write_check
      always @* assert (write_ok);
    end else if (WRITE_RULE == 1) begin : g_write_assume
      always @* assume (write_ok);
    end
  endgenerate

endmodule
