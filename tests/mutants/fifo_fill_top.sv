// =============================================================================
// fifo_fill_top.sv    Spill FIFO and AXI writer for the fill rule proof
// =============================================================================

// The FIFO copy with the fill rule monitor and the clock and reset rules,
// and the AXI writer that reads it, wired as in scafell_tce. The packer's
// writes, the clear request, the noc configuration and every AXI input are
// free.
module fifo_fill_top (
  input          scan_enable,
  input          trc_clk,
  input          trc_reset,
  input          fifo_write_enable,
  input  [255:0] fifo_write_data,
  input  [255:0] fifo_write_mask,
  input          fifo_write_close,
  input          clear_request,
  input          noc_clk,
  input          noc_reset,
  input          noc_config_loaded,
  input  [27:0]  noc_buffer_base,
  input  [7:0]   noc_page_count_minus_one,
  input          axi_awready,
  input          axi_wready,
  input          axi_bvalid,
  input  [1:0]   axi_bresp,
  input  [3:0]   axi_bid
);

  wire [7:0]   fifo_fill;
  wire         fifo_empty;
  wire         noc_ready;
  wire         clear_done;
  wire         read_request;
  wire         read_load;
  wire [255:0] read_data;
  wire [7:0]   read_words;
  wire         clearing;
  wire         writer_idle;
  wire [63:0]  noc_status;
  wire         axi_awvalid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awid;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;

  tce_spill_fifo u_spill_fifo (
    .scan_enable       (scan_enable),
    .trc_clk           (trc_clk),
    .trc_reset         (trc_reset),
    .fifo_write_enable (fifo_write_enable),
    .fifo_write_data   (fifo_write_data),
    .fifo_write_mask   (fifo_write_mask),
    .fifo_write_close  (fifo_write_close),
    .fifo_fill         (fifo_fill),
    .fifo_empty        (fifo_empty),
    .noc_ready         (noc_ready),
    .clear_request     (clear_request),
    .clear_done        (clear_done),
    .noc_clk           (noc_clk),
    .noc_reset         (noc_reset),
    .noc_config_loaded (noc_config_loaded),
    .read_request      (read_request),
    .read_load         (read_load),
    .read_data         (read_data),
    .read_words        (read_words),
    .clearing          (clearing),
    .writer_idle       (writer_idle)
  );

  tce_axi_writer u_axi_writer (
    .clk                      (noc_clk),
    .reset                    (noc_reset),
    .scan_enable              (scan_enable),
    .read_request             (read_request),
    .read_load                (read_load),
    .read_data                (read_data),
    .read_words               (read_words),
    .clearing                 (clearing),
    .writer_idle              (writer_idle),
    .noc_buffer_base          (noc_buffer_base),
    .noc_page_count_minus_one (noc_page_count_minus_one),
    .noc_config_loaded        (noc_config_loaded),
    .noc_status               (noc_status),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_awaddr               (axi_awaddr),
    .axi_awlen                (axi_awlen),
    .axi_awsize               (axi_awsize),
    .axi_awburst              (axi_awburst),
    .axi_awid                 (axi_awid),
    .axi_awcache              (axi_awcache),
    .axi_awprot               (axi_awprot),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_wlast                (axi_wlast),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .axi_bresp                (axi_bresp),
    .axi_bid                  (axi_bid)
  );

endmodule
