// =============================================================================
// index_offset_tb.sv    Top-level testbench with the largest index offset
// =============================================================================

`timescale 1ns/1ps

module index_offset_tb;

  scafell_tce_tb bench ();

  // Offset field of every index entry written, read from inside the design
  int unsigned largest = 0;
  int unsigned entries = 0;

  always @(posedge bench.bus.clk_trc) begin
    if (bench.dut.index_write_enable === 1'b1) begin
      entries++;
      if (bench.dut.index_write_data[62:48] > largest)
        largest = bench.dut.index_write_data[62:48];
    end
  end

  final
    $display("INDEX entries %0d largest offset %0d bits", entries, largest);

endmodule
