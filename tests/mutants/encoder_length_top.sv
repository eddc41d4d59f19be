// =============================================================================
// encoder_length_top.sv    Every code length of an encoder is at most 66 bits
// =============================================================================

// One encoder at the design's dictionary depth, every input free. Its code
// length register loads in every cycle, so from the second cycle on it holds
// a length that the encoder computed. The dictionary's clock gates are read
// as plain clocks (clock_gate_pass.v); the length is at most 66 bits for any
// dictionary contents, so the gates cannot change the property.
module encoder_length_top (
  input        clk,
  input        reset,
  input        group_valid,
  input        group_restart,
  input        sample_valid,
  input [63:0] sample_data
);

  wire [65:0] code;
  wire [6:0]  code_length;

  tce_encoder #(
    .DICT_DEPTH (12)
  ) u_encoder (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (1'b0),
    .group_valid   (group_valid),
    .group_restart (group_restart),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .code          (code),
    .code_length   (code_length)
  );

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @*
    if (!first)
      assert (code_length <= 7'd66);

endmodule
