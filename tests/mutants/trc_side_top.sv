// =============================================================================
// trc_side_top.sv    The trc side's capture path for the offset and overflow proofs
// =============================================================================

// The trc side's capture control, decimator, packer and segment unit, wired
// as in scafell_tce, with every other input free: the trace port, the
// commands and configuration from the ring, the capture rings, the encoders'
// codes and code lengths, and the FIFO's fill, empty, ready and clear-done
// flags. The fill and noc_ready follow the fill rule of tce_fill_rule, which
// the FIFO proof proves of tce_spill_fifo and its writer. The run starts in
// reset, and the reset is free after that.
//
// Without OVERFLOW, the index offset proof: any 7-bit code length, the
// capture rings' outputs and the packer's backlog and end flags free, and
// the property that every index entry
// written to the index table has bit 60, bit 12 of its offset, at 0. The
// entry register sits behind a clock gate enabled by the entry write; the
// proof reads that gate as a plain clock, which loads the register in every
// cycle and so in the write's cycle as the gate does. The property is only
// checked in the cycle after the write.
//
// With OVERFLOW, the overflow proof: ring 0 is the capture ring itself, the
// other three rings' present and idle flags are free and taken with ring 0's
// as in scafell_tce, every code length is at most 66 bits, as the encoder's
// length register always holds, and the property is the write rule of
// tce_fill_rule.
module trc_side_top (
  input          clk,
  input          reset,

  input  [3:0]   trc_valid,
  input  [255:0] trc_data,
  input          trc_trigger,

  input  [33:0]  capture_config,
  input  [7:0]   buffer_page_count_minus_one,
  input          config_loaded,
  input          command_arm,
  input          command_trigger,
  input          command_stop,
  input          command_clear_status,

  input  [7:0]   fifo_fill,
  input          fifo_empty,
  input          noc_ready,
  input          clear_done,

  input  [7:0]   free_ring_fill_count,
  input          free_history_present,
  input  [255:0] free_history_data,
  input  [3:0]   free_history_valid,
  input          free_drain_idle,

  input  [263:0] channel_code,
  input  [27:0]  channel_code_length,

  input          free_backlog_high,
  input          free_backlog_low,
  input          free_end_done
);

  wire [63:0]  status;
  wire [47:0]  trigger_time;
  wire         clear_request;
  wire         backlog_high;
  wire         backlog_low;
  wire         packer_backlog_high;
  wire         packer_backlog_low;
  wire         packer_end_done;
  wire         segment_restart_request;
  wire         end_done;
  wire [15:0]  segment_count;
  wire         capture_start;
  wire         capture_abort;
  wire [7:0]   page_count_minus_one;
  wire         decimator_start;
  wire         decimator_enable;
  wire         decimation_enable;
  wire [1:0]   keep_ratio;
  wire         paused;
  wire         ratio_change;
  wire         ring_clear;
  wire         ring_write_enable;
  wire [255:0] ring_write_data;
  wire [3:0]   ring_write_valid;
  wire         drain_start;
  wire         drain_advance;
  wire         group_valid;
  wire [3:0]   sample_valid;
  wire [255:0] sample_data;
  wire         group_restart;
  wire [47:0]  group_time;
  wire         record_valid;
  wire [2:0]   record_kind;
  wire [47:0]  record_time;
  wire [1:0]   record_ratio;
  wire [7:0]   record_count;
  wire [47:0]  timestamp;
  wire         fifo_write_enable;
  wire [255:0] fifo_write_data;
  wire [255:0] fifo_write_mask;
  wire         fifo_write_close;
  wire         segment_open;
  wire         segment_has_entry;
  wire         index_record;
  wire         index_record_next;
  wire [14:0]  index_offset;
  wire [47:0]  index_time;
  wire         append_segment_end;
  wire         index_write_enable;
  wire [7:0]   index_write_page;
  wire [63:0]  index_write_data;
  wire         packer_start;
  wire [7:0]   ring_fill_count;
  wire         history_present;
  wire [255:0] history_data;
  wire [3:0]   history_valid;
  wire         drain_idle;

`ifdef OVERFLOW
  wire        ring_present;
  wire [63:0] ring_data;
  wire        ring_valid;
  wire        ring_idle;

  tce_capture_ring u_capture_ring_0 (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (1'b0),
    .clear           (ring_clear),
    .write_enable    (ring_write_enable),
    .write_data      (ring_write_data[63:0]),
    .write_valid     (ring_write_valid[0]),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .fill_count      (ring_fill_count),
    .history_present (ring_present),
    .history_data    (ring_data),
    .history_valid   (ring_valid),
    .drain_idle      (ring_idle)
  );

  assign history_present = ring_present & free_history_present;
  assign history_data    = {free_history_data[255:64], ring_data};
  assign history_valid   = {free_history_valid[3:1], ring_valid};
  assign drain_idle      = ring_idle & free_drain_idle;

  always @* begin
    assume (channel_code_length[6:0] <= 7'd66);
    assume (channel_code_length[13:7] <= 7'd66);
    assume (channel_code_length[20:14] <= 7'd66);
    assume (channel_code_length[27:21] <= 7'd66);
  end

  assign backlog_high = packer_backlog_high;
  assign backlog_low  = packer_backlog_low;
  assign end_done     = packer_end_done;
`else
  // The offset proof takes the packer's backlog flags and end flag as free:
  // the bound holds whatever they do, and the packer's write side then drops
  // out of the model
  assign backlog_high = free_backlog_high;
  assign backlog_low  = free_backlog_low;
  assign end_done     = free_end_done;

  assign ring_fill_count = free_ring_fill_count;
  assign history_present = free_history_present;
  assign history_data    = free_history_data;
  assign history_valid   = free_history_valid;
  assign drain_idle      = free_drain_idle;
`endif

  tce_trace_in u_trace_in (
    .clk                         (clk),
    .reset                       (reset),
    .scan_enable                 (1'b0),
    .trc_valid                   (trc_valid),
    .trc_data                    (trc_data),
    .trc_trigger                 (trc_trigger),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (buffer_page_count_minus_one),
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
    .history_present             (history_present),
    .history_data                (history_data),
    .history_valid               (history_valid),
    .drain_idle                  (drain_idle),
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

  tce_decimator u_decimator (
    .clk               (clk),
    .reset             (reset),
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

  // As in scafell_tce: the packer is cleared at every capture start and after
  // an abort
  assign packer_start = capture_start | capture_abort;

  // The packer's default dictionary depth is the design's
  tce_packer u_packer (
    .clk                 (clk),
    .reset               (reset),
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
    .backlog_high        (packer_backlog_high),
    .backlog_low         (packer_backlog_low),
    .end_done            (packer_end_done),
    .segment_open        (segment_open),
    .index_record        (index_record),
    .index_record_next   (index_record_next),
    .index_offset        (index_offset),
    .index_time          (index_time),
    .append_segment_end  (append_segment_end)
  );

  tce_segment u_segment (
    .clk                     (clk),
    .reset                   (reset),
    .scan_enable             (1'b0),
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

  // The FIFO's fill and noc_ready, as tce_spill_fifo gives them
  // The offset proof takes the weaker form of the fill rule
`ifdef OVERFLOW
  localparam WRITE_RULE = 2;
  localparam LOOSE      = 0;
`else
  localparam WRITE_RULE = 0;
  localparam LOOSE      = 1;
`endif

  tce_fill_rule #(
    .FILL_RULE  (1),
    .WRITE_RULE (WRITE_RULE),
    .LOOSE      (LOOSE)
  ) u_fill_rule (
    .clk   (clk),
    .reset (reset),
    .fill  (fifo_fill),
    .ready (noc_ready),
    .write (fifo_write_enable & fifo_write_close)
  );

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (reset);
`ifndef OVERFLOW
    else if (index_write_enable)
      assert (!index_write_data[60]);
`endif
  end

endmodule
