// =============================================================================
// tce_ram_256x64_sp.v    Single-port 256x64 SRAM
// =============================================================================

module tce_ram_256x64_sp (
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
