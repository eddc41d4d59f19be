// =============================================================================
// tce_ram_128x64_2p.v    Two-clock 128x64 register file with bit mask
// =============================================================================

module tce_ram_128x64_2p (
  input         scan_enable,
  input         write_clk,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  input         read_clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The macro takes its clock pin energy on every edge, whatever its enables,
  // so each port clock pulses only in the cycles that the port acts on.
  wire write_clock;
  wire read_clock;

  tce_clock_gate u_write_gate (
    .clk_in      (write_clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .clk_out     (write_clock)
  );

  tce_clock_gate u_read_gate (
    .clk_in      (read_clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .clk_out     (read_clock)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_regfile (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
