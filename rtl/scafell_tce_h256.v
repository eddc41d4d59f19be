// =============================================================================
// scafell_tce_h256.v    Deep-history part with 256 samples of history
// =============================================================================

module scafell_tce_h256 (
  input  [3:0]   trc_valid,
  input  [255:0] trc_data,
  input          trc_trigger,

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
  input  [3:0]   axi_bid,

  input          ring_in_valid,
  input  [7:0]   ring_in_data,
  output         ring_out_valid,
  output [7:0]   ring_out_data,

  input          scan_clk,
  input          scan_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  input          clk_trc,
  input          clk_noc,
  input          clk_ring,
  input          rst_trc_n,
  input          rst_noc_n,
  input          rst_ring_n
);

  scafell_tce #(
    .HISTORY_DEPTH (256)
  ) u_core (
    .trc_valid      (trc_valid),
    .trc_data       (trc_data),
    .trc_trigger    (trc_trigger),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_bid        (axi_bid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_trc        (clk_trc),
    .clk_noc        (clk_noc),
    .clk_ring       (clk_ring),
    .rst_trc_n      (rst_trc_n),
    .rst_noc_n      (rst_noc_n),
    .rst_ring_n     (rst_ring_n)
  );

endmodule
