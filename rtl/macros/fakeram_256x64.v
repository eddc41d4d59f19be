// =============================================================================
// fakeram_256x64.v    Behavioural model of the kit single-port SRAM
// =============================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg  [63:0] memory [0:255];
  wire        write_access;
  wire        read_access;

  assign write_access = ce_in & we_in;
  assign read_access  = ce_in & ~we_in;

  // Unknown enables corrupt the addressed word or the read register
  always @(posedge clk) begin
    if (write_access)
      memory[addr_in] <= wd_in;
    else if (write_access !== 1'b0)
      memory[addr_in] <= {64{1'bx}};
  end

  always @(posedge clk) begin
    if (read_access)
      rd_out <= memory[addr_in];
    else if (read_access !== 1'b0)
      rd_out <= {64{1'bx}};
  end

endmodule
