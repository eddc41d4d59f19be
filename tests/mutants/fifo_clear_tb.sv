// =============================================================================
// fifo_clear_tb.sv    Top-level testbench with a log of the paired clear
// =============================================================================

`timescale 1ns/1ps

module fifo_clear_tb;

  scafell_tce_tb bench ();

  // Port outputs, at the edges of their own clocks
  logic [297:0] axi_out_q;
  logic [8:0]   ring_out_q;

  always @(posedge bench.bus.clk_noc) begin
    automatic logic [297:0] now = {bench.dut.axi_awvalid, bench.dut.axi_awaddr, bench.dut.axi_wvalid,
                                   bench.dut.axi_wlast, bench.dut.axi_wdata};
    if (now !== axi_out_q)
      $display("PORT %0.3f axi aw %b %h w %b %b %h", $realtime, now[297], now[296:257], now[256],
               now[255], now[254:0]);
    axi_out_q = now;
  end

  always @(posedge bench.bus.clk_ring) begin
    automatic logic [8:0] now = {bench.dut.ring_out_valid, bench.dut.ring_out_data};
    if (now !== ring_out_q)
      $display("PORT %0.3f ring %b %h", $realtime, now[8], now[7:0]);
    ring_out_q = now;
  end

  // Clear sequence, read from inside the design for the record only
  always @(bench.bus.rst_trc_n)
    $display("CLEAR %0.3f rst_trc_n %b", $realtime, bench.bus.rst_trc_n);
  always @(bench.dut.u_spill_fifo.clearing_q)
    $display("CLEAR %0.3f noc clearing %b", $realtime, bench.dut.u_spill_fifo.clearing_q);
  always @(bench.dut.u_spill_fifo.performed_q)
    $display("CLEAR %0.3f noc read pointer cleared %b", $realtime, bench.dut.u_spill_fifo.performed_q);
  always @(bench.dut.u_spill_fifo.write_pointer_q)
    $display("CLEAR %0.3f trc write pointer %0d", $realtime, bench.dut.u_spill_fifo.write_pointer_q);
  always @(bench.dut.u_spill_fifo.noc_ready)
    $display("CLEAR %0.3f trc sees noc ready %b", $realtime, bench.dut.u_spill_fifo.noc_ready);
  always @(posedge bench.bus.clk_noc)
    if (bench.dut.axi_wvalid && bench.dut.axi_wready && bench.dut.axi_wlast)
      $display("CLEAR %0.3f last beat of a burst", $realtime);

endmodule
