// =============================================================================
// tce_decimator.v    Keep ratio and pause from FIFO fill and backlog
// =============================================================================

module tce_decimator (
  input        clk,
  input        reset,
  input        start,
  input        enable,
  input        decimation_enable,
  input  [7:0] fifo_fill,
  input        backlog_high,
  input        backlog_low,
  output [1:0] keep_ratio,
  output       paused,
  output       ratio_change
);

  localparam [1:0] RATIO_ONE     = 2'd0;
  localparam [1:0] RATIO_QUARTER = 2'd2;

  // ---------------------------------------------------------------------------
  // Thresholds
  // ---------------------------------------------------------------------------

  wire fill_over_96;
  wire fill_under_32;
  wire fill_at_112;
  wire fill_under_96;

  assign fill_over_96  = fifo_fill > 8'd96;
  assign fill_under_32 = fifo_fill < 8'd32;
  assign fill_at_112   = fifo_fill >= 8'd112;
  assign fill_under_96 = fifo_fill < 8'd96;

  // ---------------------------------------------------------------------------
  // Keep ratio
  // ---------------------------------------------------------------------------

  reg  [1:0] ratio_q;
  reg  [3:0] hold_count;
  reg        ratio_change_q;
  wire       hold_done;
  wire       step_down;
  wire       step_up;

  assign hold_done = hold_count == 4'd15;

  assign step_down = enable
                   & decimation_enable
                   & hold_done
                   & (fill_over_96 | backlog_high)
                   & (ratio_q != RATIO_QUARTER);

  assign step_up = enable
                 & decimation_enable
                 & hold_done
                 & fill_under_32
                 & backlog_low
                 & (ratio_q != RATIO_ONE);

  // The hold count starts full, so the first change of a capture needs no wait
  always @(posedge clk) begin
    if (reset || start) begin
      ratio_q        <= RATIO_ONE;
      hold_count     <= 4'd15;
      ratio_change_q <= 1'b0;
    end else if (step_down) begin
      ratio_q        <= ratio_q + 2'd1;
      hold_count     <= 4'd0;
      ratio_change_q <= 1'b1;
    end else if (step_up) begin
      ratio_q        <= RATIO_ONE;
      hold_count     <= 4'd0;
      ratio_change_q <= 1'b1;
    end else begin
      if (!hold_done)
        hold_count <= hold_count + 4'd1;
      ratio_change_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pause
  // ---------------------------------------------------------------------------

  reg  paused_q;
  wire pause_start;
  wire pause_end;

  // Without decimation a sustained excess would overrun the window, so the
  // backlog then pauses the engine as the FIFO fill does.
  assign pause_start = fill_at_112 | (backlog_high & ~decimation_enable);
  assign pause_end   = fill_under_96 & backlog_low;

  always @(posedge clk) begin
    if (reset || start || !enable)
      paused_q <= 1'b0;
    else if (paused_q && pause_end)
      paused_q <= 1'b0;
    else if (!paused_q && pause_start)
      paused_q <= 1'b1;
  end

  assign keep_ratio   = ratio_q;
  assign paused       = paused_q;
  assign ratio_change = ratio_change_q;

endmodule
