// =============================================================================
// tce_axi_writer.v    AXI4 burst writer into the DRAM page ring
// =============================================================================

module tce_axi_writer (
  input          clk,
  input          reset,
  input          scan_enable,

  output         read_request,
  output         read_load,
  input  [255:0] read_data,
  input  [7:0]   read_words,
  input          clearing,
  output         writer_idle,

  input  [27:0]  noc_buffer_base,
  input  [7:0]   noc_page_count_minus_one,
  input          noc_config_loaded,
  output [7:0]   page_count_minus_one,
  output [63:0]  noc_status,

  output         axi_awvalid,
  input          axi_awready,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  output [3:0]   axi_awid,
  output [3:0]   axi_awcache,
  output [2:0]   axi_awprot,
  output         axi_wvalid,
  input          axi_wready,
  output [255:0] axi_wdata,
  output [31:0]  axi_wstrb,
  output         axi_wlast,
  input          axi_bvalid,
  output         axi_bready,
  input  [1:0]   axi_bresp,
  input  [3:0]   axi_bid
);

  // ===========================================================================
  // Address channel
  // ===========================================================================

  reg  [27:0] base_q;
  reg  [7:0]  page_limit_q;
  reg  [7:0]  page_q;
  reg  [2:0]  burst_q;
  reg  [3:0]  outstanding_q;
  reg  [7:0]  pop_budget_q;
  reg         awvalid_q;
  reg  [30:0] awaddr_q;
  reg         response_q;
  reg  [1:0]  bresp_q;
  reg  [3:0]  bid_q;

  wire [8:0]  words_free;
  wire        can_issue;
  wire        aw_load;
  wire        aw_issue;
  wire        aw_accept;
  wire        idle;

  // Words in the FIFO that no issued burst has claimed yet
  assign words_free = {1'b0, read_words} - {1'b0, pop_budget_q} - (awvalid_q ? 9'd16 : 9'd0);

  assign can_issue = ~clearing & (outstanding_q < 4'd8) & ~words_free[8] & (words_free[7:0] >= 8'd16);
  assign aw_load   = ~awvalid_q | axi_awready;
  assign aw_issue  = aw_load & can_issue;
  assign aw_accept = awvalid_q & axi_awready;

  always @(posedge clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
      awaddr_q  <= 31'd0;
    end else if (aw_load) begin
      awvalid_q <= can_issue;
      if (can_issue)
        awaddr_q <= {base_q + {20'd0, page_q}, burst_q};
    end
  end

  // Page ring position
  // The configuration is taken only while the noc side clears with nothing
  // in flight, which is the point at which a capture can start.
  always @(posedge clk) begin
    if (reset) begin
      base_q       <= 28'd0;
      page_limit_q <= 8'd0;
      page_q       <= 8'd0;
      burst_q      <= 3'd0;
    end else if (clearing && idle) begin
      base_q       <= noc_buffer_base;
      page_limit_q <= noc_page_count_minus_one;
      page_q       <= 8'd0;
      burst_q      <= 3'd0;
    end else if (aw_issue) begin
      burst_q <= burst_q + 3'd1;
      if (burst_q == 3'd7)
        page_q <= (page_q == page_limit_q) ? 8'd0 : page_q + 8'd1;
    end
  end

  // Bursts without a response
  always @(posedge clk) begin
    if (reset)
      outstanding_q <= 4'd0;
    else if (aw_issue && !response_q)
      outstanding_q <= outstanding_q + 4'd1;
    else if (!aw_issue && response_q && outstanding_q != 4'd0)
      outstanding_q <= outstanding_q - 4'd1;
  end

  // The valids and bready also follow the reset directly, so that no
  // transfer completes at the first edge of a reset.
  assign axi_awvalid = awvalid_q & ~reset;
  assign axi_awaddr  = {awaddr_q, 9'd0};
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awid    = 4'd0;
  assign axi_awcache = 4'd3;
  assign axi_awprot  = 3'd0;

  // ===========================================================================
  // Data channel
  // ===========================================================================

  reg  [3:0]   beat_q;
  reg          macro_full_q;
  reg          macro_last_q;
  reg          data_full_q;
  reg          data_last_q;
  reg          wvalid_q;
  reg          wlast_q;
  reg  [255:0] wdata_q;
  reg          spare_full_q;
  reg          spare_last_q;
  reg  [255:0] spare_q;

  wire buffer_room;
  wire data_move;
  wire data_load;
  wire pop;
  wire w_load;

  // Reads are issued from registered state only. A word moves on only where
  // the two-word buffer at the pins is known to have room, so axi_wready
  // reaches the pin registers and never the FIFO read address.
  assign buffer_room = ~(wvalid_q & spare_full_q);
  assign data_move   = data_full_q & buffer_room;
  assign data_load   = macro_full_q & (~data_full_q | buffer_room);
  assign pop         = (pop_budget_q != 8'd0) & (~macro_full_q | data_load);
  assign w_load      = ~wvalid_q | axi_wready;

  // Words of accepted bursts not yet read
  always @(posedge clk) begin
    if (reset)
      pop_budget_q <= 8'd0;
    else
      pop_budget_q <= pop_budget_q + (aw_accept ? 8'd16 : 8'd0) - (pop ? 8'd1 : 8'd0);
  end

  always @(posedge clk) begin
    if (reset)
      beat_q <= 4'd0;
    else if (pop)
      beat_q <= beat_q + 4'd1;
  end

  // Macro output and read register
  always @(posedge clk) begin
    if (reset) begin
      macro_full_q <= 1'b0;
      macro_last_q <= 1'b0;
      data_full_q  <= 1'b0;
      data_last_q  <= 1'b0;
    end else begin
      macro_full_q <= pop | (macro_full_q & ~data_load);
      if (pop)
        macro_last_q <= (beat_q == 4'd15);
      data_full_q <= data_load | (data_full_q & ~data_move);
      if (data_load)
        data_last_q <= macro_last_q;
    end
  end

  // Pin register and spare word
  always @(posedge clk) begin
    if (reset) begin
      wvalid_q <= 1'b0;
      wlast_q  <= 1'b0;
      wdata_q  <= 256'd0;
    end else if (w_load) begin
      wvalid_q <= spare_full_q | data_move;
      wlast_q  <= spare_full_q ? spare_last_q : data_last_q;
      wdata_q  <= spare_full_q ? spare_q : read_data;
    end
  end

  // The spare is clocked only while it holds a word or a word waits for
  // axi_wready, since nothing in it changes otherwise. The enable comes from
  // the pin in the same cycle, as the pin register's load does.
  wire spare_clock;

  tce_clock_gate u_spare_gate (
    .clk_in      (clk),
    .enable      (reset | spare_full_q | (data_move & ~w_load)),
    .test_enable (scan_enable),
    .clk_out     (spare_clock)
  );

  always @(posedge spare_clock) begin
    if (reset) begin
      spare_full_q <= 1'b0;
      spare_last_q <= 1'b0;
      spare_q      <= 256'd0;
    end else if (w_load) begin
      spare_full_q <= spare_full_q & data_move;
      if (spare_full_q && data_move) begin
        spare_last_q <= data_last_q;
        spare_q      <= read_data;
      end
    end else if (data_move) begin
      spare_full_q <= 1'b1;
      spare_last_q <= data_last_q;
      spare_q      <= read_data;
    end
  end

  assign read_request = pop;
  assign read_load    = data_load;
  assign axi_wvalid   = wvalid_q & ~reset;
  assign axi_wlast    = wlast_q;
  assign axi_wdata    = wdata_q;
  assign axi_wstrb    = 32'hffff_ffff;

  assign idle = ~awvalid_q & (pop_budget_q == 8'd0) & ~macro_full_q & ~data_full_q &
                ~wvalid_q & ~spare_full_q;

  assign writer_idle          = idle;
  assign page_count_minus_one = page_limit_q;

  // ===========================================================================
  // Response channel
  // ===========================================================================

  reg  [15:0] response_count_q;
  reg  [15:0] error_count_q;
  reg         error_flag_q;

  wire        response_error;

  always @(posedge clk) begin
    if (reset) begin
      response_q <= 1'b0;
      bresp_q    <= 2'd0;
      bid_q      <= 4'd0;
    end else begin
      response_q <= axi_bvalid;
      bresp_q    <= axi_bresp;
      bid_q      <= axi_bid;
    end
  end

  assign response_error = response_q & ((bresp_q != 2'd0) | (bid_q != 4'd0));

  always @(posedge clk) begin
    if (reset) begin
      response_count_q <= 16'd0;
      error_count_q    <= 16'd0;
      error_flag_q     <= 1'b0;
    end else begin
      if (response_q)
        response_count_q <= response_count_q + 16'd1;
      if (response_error && error_count_q != 16'hffff)
        error_count_q <= error_count_q + 16'd1;
      if (response_error)
        error_flag_q <= 1'b1;
    end
  end

  assign axi_bready = ~reset;
  assign noc_status = {29'd0, noc_config_loaded, clearing, error_flag_q, error_count_q, response_count_q};

endmodule
