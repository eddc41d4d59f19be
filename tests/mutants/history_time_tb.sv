// =============================================================================
// history_time_tb.sv    Top-level testbench with a preloaded timestamp
// =============================================================================

`timescale 1ns/1ps

module history_time_tb;

  // Bit 45 of the timestamp would take about ten hours of clk_trc to reach,
  // so the counter is preloaded from here, together with the testbench's own
  // count of clk_trc edges, which keeps every expected time in step.
  localparam longint OFFSET = 64'h0000_2000_0000_0000;

  scafell_tce_tb bench ();

  initial begin
    wait (bench.bus.rst_trc_n === 1'b1 && bench.bus.trc_rise_edges >= 10);
    @(negedge bench.bus.clk_trc);
    bench.dut.u_trace_in.timestamp_q = bench.dut.u_trace_in.timestamp_q + OFFSET[47:0];
    bench.bus.trc_rise_edges         = bench.bus.trc_rise_edges + OFFSET;
    $display("history_time_tb: timestamp preloaded to %0d at %0.3f ns",
             bench.dut.u_trace_in.timestamp_q, $realtime);
  end

endmodule
