// =============================================================================
// scafell_tce.v    Trace compression engine top level
// =============================================================================

module scafell_tce #(
  parameter DICT_DEPTH    = 12,
  parameter HISTORY_DEPTH = 128
) (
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

  localparam FILL_BITS = $clog2(HISTORY_DEPTH) + 1;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  wire trc_clock;
  wire noc_clock;
  wire ring_clock;
  wire trc_reset;
  wire noc_reset;
  wire ring_reset;
  wire occ_trc_two_pulses;
  wire occ_noc_two_pulses;
  wire occ_trc_done;
  wire unused_occ_noc_done;
  wire capture_started;
  wire unused_occ_noc_capture_started;

  tce_occ u_occ_trc (
    .fast_clk        (clk_trc),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .pulse_count     (occ_trc_two_pulses),
    .external_start  (1'b0),
    .start           (1'b0),
    .done            (occ_trc_done),
    .capture_started (capture_started),
    .clk_out         (trc_clock)
  );

  // OCC B starts when OCC A has finished its pulses
  tce_occ u_occ_noc (
    .fast_clk        (clk_noc),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .pulse_count     (occ_noc_two_pulses),
    .external_start  (1'b1),
    .start           (occ_trc_done),
    .done            (unused_occ_noc_done),
    .capture_started (unused_occ_noc_capture_started),
    .clk_out         (noc_clock)
  );

  wire ring_scan_clock;

  tce_ring_scan_clock u_ring_scan_clock (
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .capture_started (capture_started),
    .clk_out         (ring_scan_clock)
  );

  tce_clock_mux u_ring_clock_mux (
    .clk_a    (clk_ring),
    .clk_b    (ring_scan_clock),
    .select_b (scan_mode),
    .clk_out  (ring_clock)
  );

  tce_reset_sync u_reset_sync_trc (
    .clk       (trc_clock),
    .reset_n   (rst_trc_n),
    .scan_mode (scan_mode),
    .reset     (trc_reset)
  );

  tce_reset_sync u_reset_sync_noc (
    .clk       (noc_clock),
    .reset_n   (rst_noc_n),
    .scan_mode (scan_mode),
    .reset     (noc_reset)
  );

  tce_reset_sync u_reset_sync_ring (
    .clk       (ring_clock),
    .reset_n   (rst_ring_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // Chains are stitched after synthesis
  wire [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 16'd0;

  // ===========================================================================
  // Trace input
  // ===========================================================================

  wire [33:0]          capture_config;
  wire [7:0]           buffer_page_count_minus_one;
  wire [7:0]           writer_page_count_minus_one;
  wire                 config_loaded;
  wire                 command_arm;
  wire                 command_trigger;
  wire                 command_stop;
  wire                 command_clear_status;
  wire [63:0]          status;
  wire [47:0]          trigger_time;
  wire [7:0]           fifo_fill;
  wire                 fifo_empty;
  wire                 noc_ready;
  wire                 clear_request;
  wire                 clear_done;
  wire                 backlog_high;
  wire                 backlog_low;
  wire                 segment_restart_request;
  wire                 end_done;
  wire [15:0]          segment_count;
  wire                 capture_start;
  wire                 capture_abort;
  wire                 packer_start;
  wire [7:0]           page_count_minus_one;
  wire                 decimator_start;
  wire                 decimator_enable;
  wire                 decimation_enable;
  wire [1:0]           keep_ratio;
  wire                 paused;
  wire                 ratio_change;
  wire                 ring_clear;
  wire                 ring_write_enable;
  wire [255:0]         ring_write_data;
  wire [3:0]           ring_write_valid;
  wire                 drain_start;
  wire                 drain_advance;
  wire [FILL_BITS-1:0] ring_fill_count;
  wire [3:0]           history_present;
  wire [255:0]         history_data;
  wire [3:0]           history_valid;
  wire [3:0]           drain_idle;
  wire                 group_valid;
  wire [3:0]           sample_valid;
  wire [255:0]         sample_data;
  wire                 group_restart;
  wire [47:0]          group_time;
  wire                 record_valid;
  wire [2:0]           record_kind;
  wire [47:0]          record_time;
  wire [1:0]           record_ratio;
  wire [FILL_BITS-1:0] record_count;
  wire [47:0]          timestamp;

  tce_trace_in #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_trace_in (
    .clk                         (trc_clock),
    .reset                       (trc_reset),
    .scan_enable                 (scan_en),
    .trc_valid                   (trc_valid),
    .trc_data                    (trc_data),
    .trc_trigger                 (trc_trigger),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (buffer_page_count_minus_one),
    .writer_page_count_minus_one (writer_page_count_minus_one),
    .config_loaded               (config_loaded),
    .command_arm                 (command_arm),
    .command_trigger             (command_trigger),
    .command_stop                (command_stop),
    .command_clear_status        (command_clear_status),
    .status                      (status),
    .trigger_time                (trigger_time),
    .fifo_fill                   (fifo_fill),
    .fifo_empty                  (fifo_empty),
    .noc_ready                   (noc_ready),
    .clear_request               (clear_request),
    .clear_done                  (clear_done),
    .backlog_low                 (backlog_low),
    .segment_restart_request     (segment_restart_request),
    .end_done                    (end_done),
    .segment_count               (segment_count),
    .capture_start               (capture_start),
    .capture_abort               (capture_abort),
    .page_count_minus_one        (page_count_minus_one),
    .decimator_start             (decimator_start),
    .decimator_enable            (decimator_enable),
    .decimation_enable           (decimation_enable),
    .keep_ratio                  (keep_ratio),
    .paused                      (paused),
    .ratio_change                (ratio_change),
    .ring_clear                  (ring_clear),
    .ring_write_enable           (ring_write_enable),
    .ring_write_data             (ring_write_data),
    .ring_write_valid            (ring_write_valid),
    .drain_start                 (drain_start),
    .drain_advance               (drain_advance),
    .ring_fill_count             (ring_fill_count),
    .history_present             (&history_present),
    .history_data                (history_data),
    .history_valid               (history_valid),
    .drain_idle                  (&drain_idle),
    .group_valid                 (group_valid),
    .sample_valid                (sample_valid),
    .sample_data                 (sample_data),
    .group_restart               (group_restart),
    .group_time                  (group_time),
    .record_valid                (record_valid),
    .record_kind                 (record_kind),
    .record_time                 (record_time),
    .record_ratio                (record_ratio),
    .record_count                (record_count),
    .timestamp                   (timestamp)
  );

  // ===========================================================================
  // Capture rings
  // ===========================================================================

  // The four rings are written and drained together, so ring 0 gives the fill
  wire [3*FILL_BITS-1:0] unused_ring_fill_count;

  tce_capture_ring #(
    .DEPTH (HISTORY_DEPTH)
  ) u_capture_ring_0 (
    .clk             (trc_clock),
    .reset           (trc_reset),
    .scan_enable     (scan_en),
    .clear           (ring_clear),
    .write_enable    (ring_write_enable),
    .write_data      (ring_write_data[63:0]),
    .write_valid     (ring_write_valid[0]),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .fill_count      (ring_fill_count),
    .history_present (history_present[0]),
    .history_data    (history_data[63:0]),
    .history_valid   (history_valid[0]),
    .drain_idle      (drain_idle[0])
  );

  tce_capture_ring #(
    .DEPTH (HISTORY_DEPTH)
  ) u_capture_ring_1 (
    .clk             (trc_clock),
    .reset           (trc_reset),
    .scan_enable     (scan_en),
    .clear           (ring_clear),
    .write_enable    (ring_write_enable),
    .write_data      (ring_write_data[127:64]),
    .write_valid     (ring_write_valid[1]),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .fill_count      (unused_ring_fill_count[FILL_BITS-1:0]),
    .history_present (history_present[1]),
    .history_data    (history_data[127:64]),
    .history_valid   (history_valid[1]),
    .drain_idle      (drain_idle[1])
  );

  tce_capture_ring #(
    .DEPTH (HISTORY_DEPTH)
  ) u_capture_ring_2 (
    .clk             (trc_clock),
    .reset           (trc_reset),
    .scan_enable     (scan_en),
    .clear           (ring_clear),
    .write_enable    (ring_write_enable),
    .write_data      (ring_write_data[191:128]),
    .write_valid     (ring_write_valid[2]),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .fill_count      (unused_ring_fill_count[2*FILL_BITS-1:FILL_BITS]),
    .history_present (history_present[2]),
    .history_data    (history_data[191:128]),
    .history_valid   (history_valid[2]),
    .drain_idle      (drain_idle[2])
  );

  tce_capture_ring #(
    .DEPTH (HISTORY_DEPTH)
  ) u_capture_ring_3 (
    .clk             (trc_clock),
    .reset           (trc_reset),
    .scan_enable     (scan_en),
    .clear           (ring_clear),
    .write_enable    (ring_write_enable),
    .write_data      (ring_write_data[255:192]),
    .write_valid     (ring_write_valid[3]),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .fill_count      (unused_ring_fill_count[3*FILL_BITS-1:2*FILL_BITS]),
    .history_present (history_present[3]),
    .history_data    (history_data[255:192]),
    .history_valid   (history_valid[3]),
    .drain_idle      (drain_idle[3])
  );

  // ===========================================================================
  // Decimation
  // ===========================================================================

  tce_decimator u_decimator (
    .clk               (trc_clock),
    .reset             (trc_reset),
    .start             (decimator_start),
    .enable            (decimator_enable),
    .decimation_enable (decimation_enable),
    .fifo_fill         (fifo_fill),
    .backlog_high      (backlog_high),
    .backlog_low       (backlog_low),
    .keep_ratio        (keep_ratio),
    .paused            (paused),
    .ratio_change      (ratio_change)
  );

  // ===========================================================================
  // Encoders
  // ===========================================================================

  wire [263:0] channel_code;
  wire [27:0]  channel_code_length;

  tce_encoder #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_encoder_0 (
    .clk           (trc_clock),
    .reset         (trc_reset),
    .scan_enable   (scan_en),
    .group_valid   (group_valid),
    .group_restart (group_restart),
    .sample_valid  (sample_valid[0]),
    .sample_data   (sample_data[63:0]),
    .code          (channel_code[65:0]),
    .code_length   (channel_code_length[6:0])
  );

  tce_encoder #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_encoder_1 (
    .clk           (trc_clock),
    .reset         (trc_reset),
    .scan_enable   (scan_en),
    .group_valid   (group_valid),
    .group_restart (group_restart),
    .sample_valid  (sample_valid[1]),
    .sample_data   (sample_data[127:64]),
    .code          (channel_code[131:66]),
    .code_length   (channel_code_length[13:7])
  );

  tce_encoder #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_encoder_2 (
    .clk           (trc_clock),
    .reset         (trc_reset),
    .scan_enable   (scan_en),
    .group_valid   (group_valid),
    .group_restart (group_restart),
    .sample_valid  (sample_valid[2]),
    .sample_data   (sample_data[191:128]),
    .code          (channel_code[197:132]),
    .code_length   (channel_code_length[20:14])
  );

  tce_encoder #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_encoder_3 (
    .clk           (trc_clock),
    .reset         (trc_reset),
    .scan_enable   (scan_en),
    .group_valid   (group_valid),
    .group_restart (group_restart),
    .sample_valid  (sample_valid[3]),
    .sample_data   (sample_data[255:192]),
    .code          (channel_code[263:198]),
    .code_length   (channel_code_length[27:21])
  );

  // ===========================================================================
  // Packer, segments and index
  // ===========================================================================

  wire         fifo_write_enable;
  wire [255:0] fifo_write_data;
  wire [255:0] fifo_write_mask;
  wire         fifo_write_close;
  wire         segment_has_entry;
  wire         segment_open;
  wire         index_record;
  wire         index_record_next;
  wire [14:0]  index_offset;
  wire [47:0]  index_time;
  wire         append_segment_end;
  wire         index_write_enable;
  wire [7:0]   index_write_page;
  wire [63:0]  index_write_data;
  wire         index_read_request;
  wire [7:0]   index_read_address;
  wire         index_read_done;
  wire [63:0]  index_read_data;

  // Packer start
  // The packer is cleared at every capture start and after an abort.
  assign packer_start = capture_start | capture_abort;

  tce_packer #(
    .DICT_DEPTH    (DICT_DEPTH),
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_packer (
    .clk                 (trc_clock),
    .reset               (trc_reset),
    .group_valid         (group_valid),
    .group_time          (group_time),
    .record_valid        (record_valid),
    .record_kind         (record_kind),
    .record_time         (record_time),
    .record_ratio        (record_ratio),
    .record_count        (record_count),
    .timestamp           (timestamp),
    .channel_code        (channel_code),
    .channel_code_length (channel_code_length),
    .capture_start       (packer_start),
    .fifo_fill           (fifo_fill),
    .segment_has_entry   (segment_has_entry),
    .fifo_write_enable   (fifo_write_enable),
    .fifo_write_data     (fifo_write_data),
    .fifo_write_mask     (fifo_write_mask),
    .fifo_write_close    (fifo_write_close),
    .backlog_high        (backlog_high),
    .backlog_low         (backlog_low),
    .end_done            (end_done),
    .segment_open        (segment_open),
    .index_record        (index_record),
    .index_record_next   (index_record_next),
    .index_offset        (index_offset),
    .index_time          (index_time),
    .append_segment_end  (append_segment_end)
  );

  tce_segment u_segment (
    .clk                     (trc_clock),
    .reset                   (trc_reset),
    .scan_enable             (scan_en),
    .capture_start           (capture_start),
    .page_count_minus_one    (page_count_minus_one),
    .segment_open            (segment_open),
    .index_record            (index_record),
    .index_record_next       (index_record_next),
    .index_offset            (index_offset),
    .index_time              (index_time),
    .append_segment_end      (append_segment_end),
    .segment_has_entry       (segment_has_entry),
    .segment_restart_request (segment_restart_request),
    .segment_count           (segment_count),
    .index_write_enable      (index_write_enable),
    .index_write_page        (index_write_page),
    .index_write_data        (index_write_data)
  );

  tce_index_table u_index_table (
    .clk                (trc_clock),
    .reset              (trc_reset),
    .scan_enable        (scan_en),
    .index_write_enable (index_write_enable),
    .index_write_page   (index_write_page),
    .index_write_data   (index_write_data),
    .index_read_request (index_read_request),
    .index_read_address (index_read_address),
    .index_read_done    (index_read_done),
    .index_read_data    (index_read_data)
  );

  // ===========================================================================
  // Spill FIFO and AXI writer
  // ===========================================================================

  wire         read_request;
  wire         read_load;
  wire [255:0] read_data;
  wire [7:0]   read_words;
  wire         clearing;
  wire         writer_idle;
  wire [27:0]  noc_buffer_base;
  wire [7:0]   noc_page_count_minus_one;
  wire         noc_config_loaded;
  wire [63:0]  noc_status;

  tce_spill_fifo u_spill_fifo (
    .scan_enable       (scan_en),
    .trc_clk           (trc_clock),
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
    .noc_clk           (noc_clock),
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
    .clk                      (noc_clock),
    .reset                    (noc_reset),
    .scan_enable              (scan_en),
    .read_request             (read_request),
    .read_load                (read_load),
    .read_data                (read_data),
    .read_words               (read_words),
    .clearing                 (clearing),
    .writer_idle              (writer_idle),
    .noc_buffer_base          (noc_buffer_base),
    .noc_page_count_minus_one (noc_page_count_minus_one),
    .noc_config_loaded        (noc_config_loaded),
    .page_count_minus_one     (writer_page_count_minus_one),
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

  // ===========================================================================
  // Register ring
  // ===========================================================================

  tce_reg_ring #(
    .DICT_DEPTH    (DICT_DEPTH),
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_reg_ring (
    .scan_enable                 (scan_en),
    .ring_clk                    (ring_clock),
    .ring_reset                  (ring_reset),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (ring_out_valid),
    .ring_out_data               (ring_out_data),
    .occ_trc_two_pulses          (occ_trc_two_pulses),
    .occ_noc_two_pulses          (occ_noc_two_pulses),
    .trc_clk                     (trc_clock),
    .trc_reset                   (trc_reset),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (buffer_page_count_minus_one),
    .config_loaded               (config_loaded),
    .command_arm                 (command_arm),
    .command_trigger             (command_trigger),
    .command_stop                (command_stop),
    .command_clear_status        (command_clear_status),
    .status                      (status),
    .trigger_time                (trigger_time),
    .index_read_request          (index_read_request),
    .index_read_address          (index_read_address),
    .index_read_done             (index_read_done),
    .index_read_data             (index_read_data),
    .noc_clk                     (noc_clock),
    .noc_reset                   (noc_reset),
    .noc_buffer_base             (noc_buffer_base),
    .noc_page_count_minus_one    (noc_page_count_minus_one),
    .noc_config_loaded           (noc_config_loaded),
    .noc_status                  (noc_status)
  );

endmodule
