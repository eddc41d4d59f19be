// =============================================================================
// tce_encoder.v    Dictionary and delta encoder of one channel
// =============================================================================

module tce_encoder #(
  parameter DICT_DEPTH = 8
) (
  input             clk,
  input             reset,
  input             scan_enable,
  input             group_valid,
  input             group_restart,
  input             sample_valid,
  input      [63:0] sample_data,
  output reg [65:0] code,
  output reg [6:0]  code_length
);

  localparam HIT_WIDTH = (DICT_DEPTH > 8) ? 4 : (DICT_DEPTH > 4) ? 3 : 2;

  localparam [1:0] KIND_IDLE    = 2'd0;
  localparam [1:0] KIND_HIT     = 2'd1;
  localparam [1:0] KIND_DELTA   = 2'd2;
  localparam [1:0] KIND_LITERAL = 2'd3;

  // ---------------------------------------------------------------------------
  // E1 dictionary match and update
  // ---------------------------------------------------------------------------

  reg  [DICT_DEPTH-1:0] entry_valid;
  reg  [HIT_WIDTH-1:0]  pointer;
  reg  [63:0]           base;

  wire                  restart;
  wire                  coded;
  wire [DICT_DEPTH-1:0] match;
  wire                  hit;
  reg  [HIT_WIDTH-1:0]  hit_index;
  wire                  miss_write;
  wire [HIT_WIDTH-1:0]  write_pointer;
  wire [DICT_DEPTH-1:0] entry_write;
  wire [DICT_DEPTH-1:0] entry_clock;
  wire [63:0]           difference;
  wire [63:0]           delta;

  assign restart = group_valid & group_restart;
  assign coded   = group_valid & sample_valid;

  // A restart empties the dictionary before this sample is compared
  genvar k;
  generate
    for (k = 0; k < DICT_DEPTH; k = k + 1) begin : g_entry
      reg [63:0] entry;

      assign match[k]       = entry_valid[k] & ~restart & (entry == sample_data);
      assign entry_write[k] = miss_write & (write_pointer == k);

      tce_clock_gate u_entry_gate (
        .clk_in      (clk),
        .enable      (entry_write[k]),
        .test_enable (scan_enable),
        .clk_out     (entry_clock[k])
      );

      // Datapath only: an entry is read through its reset valid flag
      always @(posedge entry_clock[k]) begin
        entry <= sample_data;
      end
    end
  endgenerate

  assign hit           = |match;
  assign miss_write    = coded & ~hit;
  assign write_pointer = restart ? {HIT_WIDTH{1'b0}} : pointer;

  // Entries never hold equal values, so at most one bit of match is set
  integer i;
  always @(*) begin
    hit_index = {HIT_WIDTH{1'b0}};
    for (i = 0; i < DICT_DEPTH; i = i + 1) begin
      hit_index = hit_index | (i[HIT_WIDTH-1:0] & {HIT_WIDTH{match[i]}});
    end
  end

  always @(posedge clk) begin
    if (reset)
      entry_valid <= {DICT_DEPTH{1'b0}};
    else if (restart)
      entry_valid <= entry_write;
    else
      entry_valid <= entry_valid | entry_write;
  end

  always @(posedge clk) begin
    if (reset)
      pointer <= {HIT_WIDTH{1'b0}};
    else if (miss_write && write_pointer == DICT_DEPTH - 1)
      pointer <= {HIT_WIDTH{1'b0}};
    else if (miss_write)
      pointer <= write_pointer + 1'b1;
    else if (restart)
      pointer <= {HIT_WIDTH{1'b0}};
  end

  always @(posedge clk) begin
    if (reset)
      base <= 64'd0;
    else if (coded)
      base <= sample_data;
    else if (restart)
      base <= 64'd0;
  end

  // The restart selects after the subtract, which keeps it off the carry chain
  assign difference = sample_data - base;
  assign delta      = restart ? sample_data : difference;

  // ---------------------------------------------------------------------------
  // E1 to E2 registers
  // ---------------------------------------------------------------------------

  reg                 coded_e2;
  reg                 hit_e2;
  reg [HIT_WIDTH-1:0] hit_index_e2;
  reg [63:0]          sample_e2;
  reg [63:0]          delta_e2;

  always @(posedge clk) begin
    if (reset)
      coded_e2 <= 1'b0;
    else
      coded_e2 <= coded;
  end

  always @(posedge clk) begin
    hit_e2       <= hit;
    hit_index_e2 <= hit_index;
    sample_e2    <= sample_data;
    delta_e2     <= delta;
  end

  // ---------------------------------------------------------------------------
  // E2 significant bits and code select
  // ---------------------------------------------------------------------------

  wire        delta_fits;
  wire [30:0] magnitude;
  reg  [4:0]  width_minus_one;
  reg  [1:0]  kind;
  reg  [63:0] payload;

  // The delta fits in 32 bits when bits 63 to 31 are all copies of the sign
  assign delta_fits = (delta_e2[63:31] == {33{delta_e2[31]}});
  assign magnitude  = delta_e2[30:0] ^ {31{delta_e2[31]}};

  integer j;
  always @(*) begin
    width_minus_one = 5'd0;
    for (j = 0; j < 31; j = j + 1) begin
      if (magnitude[j])
        width_minus_one = j[4:0] + 5'd1;
    end
  end

  always @(*) begin
    if (!coded_e2)
      kind = KIND_IDLE;
    else if (hit_e2)
      kind = KIND_HIT;
    else if (delta_fits)
      kind = KIND_DELTA;
    else
      kind = KIND_LITERAL;
  end

  always @(*) begin
    case (kind)
      KIND_HIT:     payload = {{(64 - HIT_WIDTH){1'b0}}, hit_index_e2};
      KIND_DELTA:   payload = {27'd0, delta_e2[31:0], width_minus_one};
      KIND_LITERAL: payload = sample_e2;
      default:      payload = 64'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // E2 to E3 registers
  // ---------------------------------------------------------------------------

  reg [1:0]  kind_e3;
  reg [4:0]  width_e3;
  reg [63:0] payload_e3;

  always @(posedge clk) begin
    if (reset)
      kind_e3 <= KIND_IDLE;
    else
      kind_e3 <= kind;
  end

  always @(posedge clk) begin
    width_e3   <= width_minus_one;
    payload_e3 <= payload;
  end

  // ---------------------------------------------------------------------------
  // E3 code and length
  // ---------------------------------------------------------------------------

  reg  [31:0] delta_keep;
  reg  [6:0]  length_next;
  wire [65:0] code_next;

  // Sign copies above the delta's own width are cleared
  integer b;
  always @(*) begin
    for (b = 0; b < 32; b = b + 1) begin
      delta_keep[b] = (kind_e3 != KIND_DELTA) | (b[4:0] <= width_e3);
    end
  end

  assign code_next = {payload_e3[63:37], payload_e3[36:5] & delta_keep, payload_e3[4:0], kind_e3};

  always @(*) begin
    case (kind_e3)
      KIND_HIT:     length_next = 7'd2 + HIT_WIDTH;
      KIND_DELTA:   length_next = 7'd8 + {2'd0, width_e3};
      KIND_LITERAL: length_next = 7'd66;
      default:      length_next = 7'd2;
    endcase
  end

  // Datapath only: the packer reads the code under its own group valid
  always @(posedge clk) begin
    code        <= code_next;
    code_length <= length_next;
  end

endmodule
