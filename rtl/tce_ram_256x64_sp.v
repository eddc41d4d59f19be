// =============================================================================
// tce_ram_256x64_sp.v    Single-port 256x64 SRAM
// =============================================================================

module tce_ram_256x64_sp (
  input         scan_enable,
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The clock pin takes its energy on every edge, whatever the chip enable,
  // so the macro is clocked only in the cycles that it reads or writes.
  wire ram_clock;

  tce_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (chip_enable),
    .test_enable (scan_enable),
    .clk_out     (ram_clock)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeram_256x64 u_ram (
    .clk     (ram_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
