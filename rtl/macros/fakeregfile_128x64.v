// =============================================================================
// fakeregfile_128x64.v    Behavioural model of the kit register file
// =============================================================================

module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input             wen_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg  [63:0] memory [0:127];
  wire [63:0] written_word;
  wire [63:0] corrupted_word;

  assign written_word   = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  assign corrupted_word = (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);

  // Unknown enables corrupt the addressed word or the read register
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= written_word;
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= corrupted_word;
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
