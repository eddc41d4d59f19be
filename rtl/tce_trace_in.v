// =============================================================================
// tce_trace_in.v    Trace port, capture control and keep decision
// =============================================================================

module tce_trace_in #(
  parameter HISTORY_DEPTH = 128
) (
  input          clk,
  input          reset,
  input          scan_enable,

  input  [3:0]   trc_valid,
  input  [255:0] trc_data,
  input          trc_trigger,

  input  [33:0]  capture_config,
  input  [7:0]   buffer_page_count_minus_one,
  input  [7:0]   writer_page_count_minus_one,
  input          config_loaded,
  input          command_arm,
  input          command_trigger,
  input          command_stop,
  input          command_clear_status,
  output [63:0]  status,
  output [47:0]  trigger_time,

  input  [7:0]   fifo_fill,
  input          fifo_empty,
  input          noc_ready,
  output         clear_request,
  input          clear_done,

  input          backlog_low,
  input          segment_restart_request,
  input          end_done,
  input  [15:0]  segment_count,
  output         capture_start,
  output         capture_abort,
  output [7:0]   page_count_minus_one,

  output         decimator_start,
  output         decimator_enable,
  output         decimation_enable,
  input  [1:0]   keep_ratio,
  input          paused,
  input          ratio_change,

  output         ring_clear,
  output         ring_write_enable,
  output [255:0] ring_write_data,
  output [3:0]   ring_write_valid,
  output         drain_start,
  output         drain_advance,
  input  [$clog2(HISTORY_DEPTH):0] ring_fill_count,
  input          history_present,
  input  [255:0] history_data,
  input  [3:0]   history_valid,
  input          drain_idle,

  output         group_valid,
  output [3:0]   sample_valid,
  output [255:0] sample_data,
  output         group_restart,
  output [47:0]  group_time,
  output         record_valid,
  output [2:0]   record_kind,
  output [47:0]  record_time,
  output [1:0]   record_ratio,
  output [$clog2(HISTORY_DEPTH):0] record_count,
  output [47:0]  timestamp
);

  localparam COUNT_BITS = $clog2(HISTORY_DEPTH) + 1;

  localparam [2:0] STATE_IDLE      = 3'd0;
  localparam [2:0] STATE_CLEARING  = 3'd1;
  localparam [2:0] STATE_ARMED     = 3'd2;
  localparam [2:0] STATE_TRIGGERED = 3'd3;
  localparam [2:0] STATE_DRAIN     = 3'd4;
  localparam [2:0] STATE_ENDING    = 3'd5;

  localparam [1:0] PHASE_WAIT    = 2'd0;
  localparam [1:0] PHASE_REQUEST = 2'd1;
  localparam [1:0] PHASE_SETTLE  = 2'd2;

  localparam [2:0] KIND_RESTART = 3'd0;
  localparam [2:0] KIND_HISTORY = 3'd1;
  localparam [2:0] KIND_RATIO   = 3'd2;
  localparam [2:0] KIND_PAUSE   = 3'd3;
  localparam [2:0] KIND_END     = 3'd4;

  // ===========================================================================
  // T1: port registers and timestamp
  // ===========================================================================

  reg [3:0]   port_valid;
  reg [255:0] port_data;
  reg         port_trigger;
  reg [47:0]  timestamp_q;

  always @(posedge clk) begin
    if (reset) begin
      port_valid   <= 4'd0;
      port_trigger <= 1'b0;
    end else begin
      port_valid   <= trc_valid;
      port_trigger <= trc_trigger;
    end
  end

  always @(posedge clk) begin
    port_data <= trc_data;
  end

  always @(posedge clk) begin
    if (reset)
      timestamp_q <= 48'd0;
    else
      timestamp_q <= timestamp_q + 48'd1;
  end

  // ===========================================================================
  // Commands
  // ===========================================================================

  reg  [2:0] state;
  reg  [1:0] phase;
  reg        trigger_pin_enable;
  wire       in_idle;
  wire       in_clearing;
  wire       in_armed;
  wire       in_triggered;
  wire       in_drain;
  wire       in_ending;

  assign in_idle      = state == STATE_IDLE;
  assign in_clearing  = state == STATE_CLEARING;
  assign in_armed     = state == STATE_ARMED;
  assign in_triggered = state == STATE_TRIGGERED;
  assign in_drain     = state == STATE_DRAIN;
  assign in_ending    = state == STATE_ENDING;

  // A word with more than one of arm, trigger and stop is dropped whole
  wire command_multiple;
  wire arm_request;
  wire trigger_request;
  wire stop_request;
  wire clear_status;
  wire trigger_seen;

  assign command_multiple = (command_arm & command_trigger)
                          | (command_arm & command_stop)
                          | (command_trigger & command_stop);

  assign arm_request     = command_arm & ~command_multiple;
  assign trigger_request = command_trigger & ~command_multiple;
  assign stop_request    = command_stop & ~command_multiple;
  assign clear_status    = command_clear_status & ~command_multiple;
  assign trigger_seen    = trigger_request | (port_trigger & trigger_pin_enable);

  // ===========================================================================
  // Capture state machine
  // ===========================================================================

  reg  [31:0] live_remaining;
  reg         stop_limited;
  reg  [1:0]  settle_count;
  reg         clear_request_q;
  reg         history_pending;
  wire        arm_allowed;
  wire        arm_take;
  wire        arm_refuse;
  wire        clear_latch;
  wire        clear_seen;
  wire        clear_finish;
  wire        settle_fail;
  wire        trigger_take;
  wire        abandon;
  wire        count_reached;
  wire        stop_take;
  wire        end_take;
  wire        noc_abort;
  reg  [2:0]  state_next;

  assign arm_allowed = config_loaded
                     & noc_ready
                     & (buffer_page_count_minus_one != 8'd0);

  assign arm_take   = in_idle & arm_request & arm_allowed;
  assign arm_refuse = in_idle & arm_request & ~arm_allowed;

  // Clearing waits for clear_done to drop first, so that a clear_done left
  // high from the previous arm is never taken for this one.
  assign clear_latch  = in_clearing & (phase == PHASE_WAIT)
                      & noc_ready & fifo_empty & ~clear_done;
  assign clear_seen   = in_clearing & (phase == PHASE_REQUEST) & clear_done;
  assign clear_finish = noc_ready
                      & (clear_seen | (in_clearing & (phase == PHASE_SETTLE)));

  // noc_ready can trail clear_done by a synchronizer stage, so it gets four
  // cycles before the clear is taken as a noc reset.
  assign settle_fail = in_clearing & (phase == PHASE_SETTLE)
                     & ~noc_ready & (settle_count == 2'd3);

  assign trigger_take  = in_armed & trigger_seen & ~stop_request & noc_ready;
  assign abandon       = in_armed & stop_request;
  assign count_reached = stop_limited & (live_remaining == 32'd0);
  assign stop_take     = in_triggered & (stop_request | count_reached);

  assign noc_abort = ~noc_ready
                   & (in_armed | in_triggered | in_drain | in_ending
                      | (in_clearing & (phase == PHASE_WAIT)));

  always @(*) begin
    state_next = state;
    if (noc_abort || settle_fail || abandon)
      state_next = STATE_IDLE;
    else if (arm_take)
      state_next = STATE_CLEARING;
    else if (clear_finish)
      state_next = STATE_ARMED;
    else if (trigger_take)
      state_next = STATE_TRIGGERED;
    else if (stop_take)
      state_next = STATE_DRAIN;
    else if (end_take)
      state_next = STATE_ENDING;
    else if (in_ending && end_done)
      state_next = STATE_IDLE;
  end

  always @(posedge clk) begin
    if (reset)
      state <= STATE_IDLE;
    else
      state <= state_next;
  end

  // Clearing phase
  always @(posedge clk) begin
    if (reset || !in_clearing) begin
      phase        <= PHASE_WAIT;
      settle_count <= 2'd0;
    end else if (clear_latch) begin
      phase <= PHASE_REQUEST;
    end else if (clear_seen) begin
      phase <= PHASE_SETTLE;
    end else if (phase == PHASE_SETTLE) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset || !in_clearing || clear_seen)
      clear_request_q <= 1'b0;
    else if (clear_latch)
      clear_request_q <= 1'b1;
  end

  // Capture start pulse
  reg capture_start_q;

  always @(posedge clk) begin
    if (reset)
      capture_start_q <= 1'b0;
    else
      capture_start_q <= clear_finish;
  end

  // Abort pulse
  // An abort leaves bits in the packer's window. They are dropped at once,
  // so that none is written into the FIFO after the paired clear.
  reg capture_abort_q;

  always @(posedge clk) begin
    if (reset)
      capture_abort_q <= 1'b0;
    else
      capture_abort_q <= noc_abort | settle_fail;
  end

  // ===========================================================================
  // Configuration latched at arm
  // ===========================================================================

  reg [7:0] page_count_q;
  reg       decimation_enable_q;

  always @(posedge clk) begin
    if (reset) begin
      decimation_enable_q <= 1'b0;
      trigger_pin_enable  <= 1'b0;
      stop_limited        <= 1'b0;
    end else if (clear_latch) begin
      decimation_enable_q <= capture_config[32];
      trigger_pin_enable  <= capture_config[33];
      stop_limited        <= capture_config[31:0] != 32'd0;
    end
  end

  // Page count of the writer
  // The page count is taken from the writer, not from this side's copy, so
  // that the index entries and the bursts follow one page ring whenever a
  // BUFFER_CONFIG write lands during the clear. The writer stops loading
  // when the noc side ends its clear, at least two cycles before clear_finish.
  always @(posedge clk) begin
    if (reset)
      page_count_q <= 8'd0;
    else if (clear_finish)
      page_count_q <= writer_page_count_minus_one;
  end

  // Counts the live cycles still to come after this one
  always @(posedge clk) begin
    if (reset)
      live_remaining <= 32'd0;
    else if (clear_latch)
      live_remaining <= capture_config[31:0] - 32'd1;
    else if (in_triggered && stop_limited && !stop_take)
      live_remaining <= live_remaining - 32'd1;
  end

  // ===========================================================================
  // Trigger, stop and history times
  // ===========================================================================

  reg [47:0] trigger_time_q;
  reg [47:0] stop_time;
  reg [47:0] history_time;
  wire       history_group;
  wire       time_clock;

  // The three times change only at a trigger, a stop and in the history
  // drain, so they share a clock gated by those events and the reset.
  tce_clock_gate u_time_gate (
    .clk_in      (clk),
    .enable      (reset | trigger_take | stop_take | history_group),
    .test_enable (scan_enable),
    .clk_out     (time_clock)
  );

  always @(posedge time_clock) begin
    if (reset)
      trigger_time_q <= 48'd0;
    else if (trigger_take)
      trigger_time_q <= timestamp_q;
  end

  always @(posedge time_clock) begin
    if (stop_take)
      stop_time <= timestamp_q;
  end

  always @(posedge time_clock) begin
    if (stop_take)
      history_time <= trigger_time_q - {{(48 - COUNT_BITS){1'b0}}, ring_fill_count};
    else if (history_group)
      history_time <= history_time + 48'd1;
  end

  // ===========================================================================
  // Status flags
  // ===========================================================================

  reg  command_ignored;
  reg  arm_refused;
  wire ignored_now;

  assign ignored_now = command_multiple
                     | (arm_request & ~in_idle)
                     | (trigger_request & ~in_armed)
                     | (stop_request & ~in_armed & ~in_triggered);

  always @(posedge clk) begin
    if (reset) begin
      command_ignored <= 1'b0;
      arm_refused     <= 1'b0;
    end else begin
      command_ignored <= (command_ignored & ~clear_status) | ignored_now;
      arm_refused     <= (arm_refused & ~clear_status) | arm_refuse;
    end
  end

  // ===========================================================================
  // T2: sample stage
  // ===========================================================================

  reg [3:0]   t2_valid;
  reg [255:0] t2_data;
  reg [47:0]  t2_time;
  reg         t2_record;
  reg         t2_first_live;

  // A sample belongs to the state that it leaves its T1 cycle in
  always @(posedge clk) begin
    if (reset) begin
      t2_valid      <= 4'd0;
      t2_record     <= 1'b0;
      t2_first_live <= 1'b0;
    end else begin
      t2_valid      <= port_valid;
      t2_record     <= in_armed & (state_next == STATE_ARMED);
      t2_first_live <= in_armed & (state_next == STATE_TRIGGERED);
    end
  end

  always @(posedge clk) begin
    t2_data <= port_data;
    t2_time <= timestamp_q;
  end

  // ===========================================================================
  // Keep decision
  // ===========================================================================

  wire live;
  wire phase_kept;
  wire live_keep;

  assign live = in_triggered;

  assign phase_kept = (keep_ratio == 2'd0)
                    | ((keep_ratio == 2'd1) & ~t2_time[0])
                    | ((keep_ratio == 2'd2) & (t2_time[1:0] == 2'd0));

  assign live_keep = live & ~paused & phase_kept;

  // ===========================================================================
  // Record requests
  // ===========================================================================

  reg  restart_pending;
  reg  ratio_pending;
  reg  pause_recorded;
  wire restart_due;
  wire ratio_due;
  wire pause_record;
  wire live_restart;
  wire live_ratio;
  wire history_record;
  wire history_restart;
  wire history_alone;

  assign restart_due = restart_pending | segment_restart_request;
  assign ratio_due   = ratio_pending | ratio_change | (pause_recorded & ~paused);

  // Only one record can be due on a group: a restart takes the new ratio and a
  // history record serves a pending restart, and the standalone kinds never
  // meet a group.
  assign live_restart = live_keep & (t2_first_live | restart_due);
  assign live_ratio   = live_keep & ~live_restart & ratio_due;
  assign pause_record = live & paused & ~pause_recorded;

  assign history_group   = in_drain & history_present;
  assign history_record  = history_group & history_pending;
  assign history_restart = history_group & ~history_pending & restart_due;
  assign history_alone   = in_drain & ~history_present & history_pending
                         & (ring_fill_count == {COUNT_BITS{1'b0}});
  assign end_take        = in_drain & ~history_pending & drain_idle;

  always @(posedge clk) begin
    if (reset || !(live || in_drain) || live_restart || history_record
        || history_restart || end_take)
      restart_pending <= 1'b0;
    else
      restart_pending <= restart_due;
  end

  always @(posedge clk) begin
    if (reset || !live || live_restart || live_ratio)
      ratio_pending <= 1'b0;
    else
      ratio_pending <= ratio_due;
  end

  always @(posedge clk) begin
    if (reset)
      pause_recorded <= 1'b0;
    else
      pause_recorded <= live & paused;
  end

  always @(posedge clk) begin
    if (reset)
      history_pending <= 1'b0;
    else if (stop_take)
      history_pending <= 1'b1;
    else if (!in_drain || history_record || history_alone)
      history_pending <= 1'b0;
  end

  // ===========================================================================
  // Loss flags
  // ===========================================================================

  // A set in the cycle of a clear wins, so that a clear never hides a loss.
  reg  decimated;
  reg  pause_written;
  reg  trigger_pin_seen;
  wire flags_clear;

  assign flags_clear = clear_status | arm_take;

  always @(posedge clk) begin
    if (reset) begin
      decimated        <= 1'b0;
      pause_written    <= 1'b0;
      trigger_pin_seen <= 1'b0;
    end else begin
      decimated        <= (decimated & ~flags_clear) | (live & (keep_ratio != 2'd0));
      pause_written    <= (pause_written & ~flags_clear) | pause_record;
      trigger_pin_seen <= (trigger_pin_seen & ~flags_clear) | port_trigger;
    end
  end

  // ===========================================================================
  // T2 bundle
  // ===========================================================================

  reg                   group_valid_q;
  reg  [3:0]            sample_valid_q;
  reg  [255:0]          sample_data_q;
  reg                   group_restart_q;
  reg  [47:0]           group_time_q;
  reg                   record_valid_q;
  reg  [2:0]            record_kind_q;
  reg  [47:0]           record_time_q;
  reg  [1:0]            record_ratio_q;
  reg  [COUNT_BITS-1:0] record_count_q;
  wire                  group_next;
  wire                  record_next;
  wire                  restart_next;
  reg  [2:0]            kind_next;

  assign group_next   = live_keep | history_group;
  assign restart_next = live_restart | history_record | history_restart;
  assign record_next  = restart_next | live_ratio | pause_record
                      | history_alone | end_take;

  always @(*) begin
    kind_next = KIND_RESTART;
    if (history_record || history_alone)
      kind_next = KIND_HISTORY;
    else if (live_ratio)
      kind_next = KIND_RATIO;
    else if (pause_record)
      kind_next = KIND_PAUSE;
    else if (end_take)
      kind_next = KIND_END;
  end

  always @(posedge clk) begin
    if (reset) begin
      group_valid_q   <= 1'b0;
      sample_valid_q  <= 4'd0;
      group_restart_q <= 1'b0;
      record_valid_q  <= 1'b0;
    end else begin
      group_valid_q   <= group_next;
      sample_valid_q  <= group_next ? (in_drain ? history_valid : t2_valid) : 4'd0;
      group_restart_q <= restart_next;
      record_valid_q  <= record_next;
    end
  end

  always @(posedge clk) begin
    sample_data_q  <= in_drain ? history_data : t2_data;
    group_time_q   <= in_drain ? history_time : t2_time;
    record_kind_q  <= kind_next;
    record_time_q  <= end_take ? stop_time : (in_drain ? history_time : t2_time);
    record_ratio_q <= in_drain ? 2'd0 : keep_ratio;
    record_count_q <= (history_record || history_alone) ? ring_fill_count : {COUNT_BITS{1'b0}};
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // Bit 8 of the fill count goes above the flags, so that bits 17:10 stay
  // where software of the base part reads them
  wire fill_count_high;

  assign fill_count_high = (HISTORY_DEPTH > 128) & ring_fill_count[COUNT_BITS-1];

  assign status = {26'd0,
                   fill_count_high,
                   trigger_pin_seen,
                   pause_written,
                   decimated,
                   segment_count,
                   ring_fill_count[7:0],
                   paused,
                   keep_ratio,
                   noc_ready,
                   config_loaded,
                   arm_refused,
                   command_ignored,
                   state};

  assign trigger_time         = trigger_time_q;
  assign clear_request        = clear_request_q;
  assign capture_start        = capture_start_q;
  assign capture_abort        = capture_abort_q;
  assign page_count_minus_one = page_count_q;

  assign decimator_start   = capture_start_q;
  assign decimator_enable  = in_triggered;
  assign decimation_enable = decimation_enable_q;

  assign ring_clear        = clear_latch;
  assign ring_write_enable = t2_record;
  assign ring_write_data   = t2_data;
  assign ring_write_valid  = t2_valid;
  assign drain_start       = stop_take;
  assign drain_advance     = in_drain & backlog_low & (fifo_fill < 8'd112);

  assign group_valid   = group_valid_q;
  assign sample_valid  = sample_valid_q;
  assign sample_data   = sample_data_q;
  assign group_restart = group_restart_q;
  assign group_time    = group_time_q;
  assign record_valid  = record_valid_q;
  assign record_kind   = record_kind_q;
  assign record_time   = record_time_q;
  assign record_ratio  = record_ratio_q;
  assign record_count  = record_count_q;
  assign timestamp     = timestamp_q;

endmodule
