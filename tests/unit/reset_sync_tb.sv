// =============================================================================
// reset_sync_tb.sv    Reset synchronizer edge count and test bypass
// =============================================================================

`timescale 1ps/1ps

module reset_sync_tb;

  int   failures  = 0;
  logic clk       = 1'b0;
  logic reset_n   = 1'b0;
  logic scan_mode = 1'b0;
  wire  reset;

  always #500 clk = ~clk;

  tce_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endtask

  // The reset changes after the third rising edge that sees the new pin level
  task automatic check_edges(logic level);
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      if (reset !== ((edge_count >= 3) ? level : ~level))
        fail($sformatf("reset %b after edge %0d, pin level %b", reset, edge_count, ~level));
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #200;

    for (int lap = 0; lap < 4; lap++) begin
      reset_n = 1'b1;
      check_edges(1'b0);
      repeat (lap) @(posedge clk);
      #(100 + 200 * lap);
      reset_n = 1'b0;
      check_edges(1'b1);
      #(300);
    end

    // In test the pin drives the reset straight through
    scan_mode = 1'b1;
    for (int lap = 0; lap < 4; lap++) begin
      #137;
      reset_n = ~reset_n;
      #1;
      if (reset !== ~reset_n)
        fail("scan_mode does not bypass the synchronizer");
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
