// =============================================================================
// front_end_tb.sv    Unit testbench of the trace front end
// =============================================================================

`timescale 1ns/1ps

module front_end_tb;

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] CLEARING  = 3'd1;
  localparam [2:0] ARMED     = 3'd2;
  localparam [2:0] TRIGGERED = 3'd3;
  localparam [2:0] DRAIN     = 3'd4;
  localparam [2:0] ENDING    = 3'd5;

  localparam [2:0] KIND_RESTART = 3'd0;
  localparam [2:0] KIND_HISTORY = 3'd1;
  localparam [2:0] KIND_RATIO   = 3'd2;
  localparam [2:0] KIND_PAUSE   = 3'd3;
  localparam [2:0] KIND_END     = 3'd4;

  // ---------------------------------------------------------------------------
  // Clock and stimulus
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         reset                   = 1'b1;
  logic [3:0]   trc_valid               = 4'd0;
  logic [255:0] trc_data                = 256'd0;
  logic         trc_trigger             = 1'b0;
  logic [33:0]  capture_config          = 34'd0;
  logic [7:0]   buffer_pages            = 8'd3;
  logic         config_loaded           = 1'b1;
  logic         command_arm             = 1'b0;
  logic         command_trigger         = 1'b0;
  logic         command_stop            = 1'b0;
  logic         command_clear_status    = 1'b0;
  logic [7:0]   fifo_fill               = 8'd0;
  logic         noc_ready_level         = 1'b1;
  logic         backlog_high            = 1'b0;
  logic         backlog_low             = 1'b1;
  logic         segment_restart_request = 1'b0;
  logic [15:0]  segment_count           = 16'h5a3c;
  logic         traffic_on              = 1'b1;
  logic         hold_end                = 1'b0;
  int           ready_lag               = 0;

  // ---------------------------------------------------------------------------
  // Front end as connected at the top
  // ---------------------------------------------------------------------------

  wire [63:0]  status;
  wire [47:0]  trigger_time;
  wire         fifo_empty;
  wire         noc_ready;
  wire         clear_request;
  logic        clear_done;
  logic        end_done;
  wire         capture_start;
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
  wire [7:0]   fill_count [0:3];
  wire [3:0]   history_present;
  wire [255:0] history_data;
  wire [3:0]   history_valid;
  wire [3:0]   drain_idle;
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

  tce_trace_in u_trace_in (
    .scan_enable                 (1'b0),
    .clk                         (clk),
    .reset                       (reset),
    .trc_valid                   (trc_valid),
    .trc_data                    (trc_data),
    .trc_trigger                 (trc_trigger),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (buffer_pages),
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
    .ring_fill_count             (fill_count[0]),
    .history_present             (history_present[0]),
    .history_data                (history_data),
    .history_valid               (history_valid),
    .drain_idle                  (drain_idle[0]),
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

  genvar channel;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_ring
      tce_capture_ring u_capture_ring (
        .scan_enable     (1'b0),
        .clk             (clk),
        .reset           (reset),
        .clear           (ring_clear),
        .write_enable    (ring_write_enable),
        .write_data      (ring_write_data[64*channel +: 64]),
        .write_valid     (ring_write_valid[channel]),
        .drain_start     (drain_start),
        .drain_advance   (drain_advance),
        .fill_count      (fill_count[channel]),
        .history_present (history_present[channel]),
        .history_data    (history_data[64*channel +: 64]),
        .history_valid   (history_valid[channel]),
        .drain_idle      (drain_idle[channel])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Spill FIFO and packer stand-ins
  // ---------------------------------------------------------------------------

  // Paired clear: the noc side clears for six cycles, then reports done and
  // stays unready for ready_lag more cycles.
  int   clear_cycles;
  int   lag_left;
  logic clearing;

  assign fifo_empty = fifo_fill == 8'd0;
  assign noc_ready  = noc_ready_level & ~clearing & (lag_left == 0);

  always @(posedge clk) begin
    if (reset) begin
      clear_cycles <= 0;
      clearing     <= 1'b0;
      clear_done   <= 1'b0;
      lag_left     <= 0;
    end else begin
      if (lag_left > 0)
        lag_left <= lag_left - 1;
      if (clear_request && !clear_done) begin
        clear_cycles <= clear_cycles + 1;
        clearing     <= clear_cycles < 6;
        if (clear_cycles == 6) begin
          clear_done <= 1'b1;
          lag_left   <= ready_lag;
        end
      end else if (!clear_request) begin
        clear_cycles <= 0;
        clear_done   <= 1'b0;
      end
    end
  end

  // end_done follows the end record after five cycles unless held
  int end_wait;

  always @(posedge clk) begin
    if (reset) begin
      end_wait <= 0;
      end_done <= 1'b0;
    end else begin
      end_done <= 1'b0;
      if (record_valid && record_kind == KIND_END)
        end_wait <= 5;
      else if (end_wait > 1)
        end_wait <= end_wait - 1;
      else if (end_wait == 1 && !hold_end) begin
        end_wait <= 0;
        end_done <= 1'b1;
      end
    end
  end

  // Random samples, half of the channel valid bits set
  always @(negedge clk) begin
    if (traffic_on) begin
      trc_valid <= 4'($urandom);
      trc_data  <= {$urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom, $urandom, $urandom};
    end else begin
      trc_valid <= 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port log
  // ---------------------------------------------------------------------------

  logic [259:0]   port_log      [0:8191];
  longint         port_log_time [0:8191];

  always @(posedge clk) begin
    if (!reset) begin
      port_log[(timestamp + 48'd1) % 8192]      <= {trc_valid, trc_data};
      port_log_time[(timestamp + 48'd1) % 8192] <= longint'(timestamp + 48'd1);
    end
  end

  function automatic bit sample_matches(input longint sample_time,
                                        input logic [3:0] valid,
                                        input logic [255:0] data);
    logic [259:0] logged;
    logged = port_log[sample_time % 8192];
    if (port_log_time[sample_time % 8192] != sample_time)
      return 1'b0;
    if (logged[259:256] != valid)
      return 1'b0;
    for (int c = 0; c < 4; c++)
      if (valid[c] && logged[64*c +: 64] != data[64*c +: 64])
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Decimator reference
  // ---------------------------------------------------------------------------

  int   ref_ratio;
  int   ref_since;
  logic ref_paused;
  logic ref_change;

  always @(posedge clk) begin
    bit enable;
    bit allowed;
    enable  = decimator_enable;
    allowed = ref_since >= 15;
    if (reset || decimator_start) begin
      ref_ratio  <= 0;
      ref_since  <= 100;
      ref_paused <= 1'b0;
      ref_change <= 1'b0;
    end else begin
      if (enable && decimation_enable && allowed && ref_ratio < 2
          && (fifo_fill > 96 || backlog_high)) begin
        ref_ratio  <= ref_ratio + 1;
        ref_since  <= 0;
        ref_change <= 1'b1;
      end else if (enable && decimation_enable && allowed && ref_ratio > 0
                   && fifo_fill < 32 && backlog_low) begin
        ref_ratio  <= 0;
        ref_since  <= 0;
        ref_change <= 1'b1;
      end else begin
        ref_since  <= ref_since + 1;
        ref_change <= 1'b0;
      end
      if (!enable)
        ref_paused <= 1'b0;
      else if (fifo_fill >= 112)
        ref_paused <= 1'b1;
      else if (fifo_fill < 96)
        ref_paused <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      check(keep_ratio == 2'(ref_ratio), "keep ratio differs from the reference");
      check(paused == ref_paused, "pause differs from the reference");
      check(ratio_change == ref_change, "ratio change pulse differs from the reference");
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown values after reset
  // ---------------------------------------------------------------------------

  // Only the four-state simulator can see these
  always @(posedge clk) begin
    if (!reset) begin
      check(!$isunknown({status, trigger_time, clear_request, capture_start, page_count_minus_one,
                         decimator_start, decimator_enable, decimation_enable, keep_ratio, paused,
                         ratio_change, ring_clear, ring_write_enable, drain_start, drain_advance,
                         history_present, drain_idle, fill_count[0], fill_count[3], timestamp}),
            "unknown control output");
      check(!$isunknown({group_valid, sample_valid, group_restart, record_valid}), "unknown bundle flag");
      if (record_valid)
        check(!$isunknown({record_kind, record_time, record_ratio, record_count}), "unknown record field");
      if (group_valid)
        check(!$isunknown(group_time), "unknown group time");
      for (int c = 0; c < 4; c++)
        if (group_valid && sample_valid[c])
          check(!$isunknown(sample_data[64*c +: 64]), "unknown sample data");
    end
  end

  // ---------------------------------------------------------------------------
  // Stream monitor
  // ---------------------------------------------------------------------------

  // Decoder of the record and group sequence
  typedef enum int {SECTION_NONE, SECTION_LIVE, SECTION_HISTORY, SECTION_ENDED} section_t;

  section_t section;
  longint   decode_time;
  int       decode_ratio;
  bit       decode_open;
  int       history_left;

  // Expectations from the front end's own inputs
  logic [2:0] previous_state;
  int         previous_ratio;
  logic       previous_paused;
  int         armed_cycles;
  int         expected_history;
  longint     expected_trigger_time;
  longint     expected_stop_time;
  bit         restart_owed;
  bit         ratio_owed;
  bit         expect_live;
  bit         expect_kept;
  bit         expect_record;
  logic [2:0] expect_kind;
  int         expect_ratio;
  longint     expect_time;
  bit         expect_history_group;
  bit         history_restart_owed;
  bit         read_allowed_1;
  bit         read_allowed_2;
  bit         read_allowed_3;

  // Counters read by the tests
  int live_groups;
  int history_groups;
  int ratio_records;
  int restart_records;
  int pause_records;
  int end_records;
  int history_records;
  int groups_checked;
  int records_checked;

  always @(posedge clk) begin
    logic [2:0] state;
    longint     now;
    bit         live;
    bit         kept;
    bit         restart_now;
    bit         ratio_now;
    bit         phase_kept;
    bit         allowed_now;

    state = status[2:0];
    now   = longint'(timestamp);

    if (reset) begin
      section          = SECTION_NONE;
      decode_open      = 1'b0;
      previous_state   = IDLE;
      armed_cycles     = 0;
      restart_owed     = 1'b0;
      ratio_owed       = 1'b0;
      expect_live      = 1'b0;
      expect_kept      = 1'b0;
      expect_record    = 1'b0;
      expect_history_group = 1'b0;
      read_allowed_1   = 1'b0;
      read_allowed_2   = 1'b0;
      read_allowed_3   = 1'b0;
    end else begin

      // Bundle against the expectation of the last cycle
      if (expect_live) begin
        check(group_valid == expect_kept, $sformatf("live keep %0b, expected %0b", group_valid, expect_kept));
        check(record_valid == expect_record, $sformatf("live record %0b, expected %0b", record_valid, expect_record));
        if (record_valid && expect_record) begin
          check(record_kind == expect_kind, $sformatf("record kind %0d, expected %0d", record_kind, expect_kind));
          check(record_ratio == 2'(expect_ratio), "live record ratio");
          check(longint'(record_time) == expect_time, "live record time");
        end
        if (group_valid)
          check(longint'(group_time) == now - 2, "live group latency");
      end else if (expect_history_group) begin
        check(group_valid, "history group missing");
        if (history_restart_owed)
          check(record_valid && (record_kind == KIND_RESTART || record_kind == KIND_HISTORY),
                "history group after a segment start has no restart");
        else
          check(!record_valid || record_kind == KIND_HISTORY, "record on a history group");
      end else if (previous_state != DRAIN) begin
        check(!group_valid && !record_valid, "output outside a capture");
      end else begin
        check(!group_valid, "history group without a ring read");
      end

      if (!group_valid)
        check(sample_valid == 4'd0 && !group_restart, "valid bits without a group");

      // Drain pacing: a history group is three cycles behind its read
      if (group_valid && section == SECTION_HISTORY || group_valid && record_valid && record_kind == KIND_HISTORY)
        check(read_allowed_3, "history read while the drain was held");

      // Decoder
      if (record_valid) begin
        case (record_kind)
          KIND_RESTART: begin
            restart_records++;
            check(group_valid && group_restart, "restart record without its group");
            check(record_time == group_time, "restart time is not its group's");
            check(record_count == 8'd0, "restart count");
            if (section == SECTION_NONE) begin
              check(longint'(record_time) == expected_trigger_time, "first restart is not at the trigger");
              check(record_ratio == 2'd0, "first restart ratio");
              section = SECTION_LIVE;
            end
            if (section == SECTION_HISTORY)
              check(record_ratio == 2'd0, "restart in history with a ratio");
            check(section != SECTION_ENDED, "restart after the end");
            decode_time  = longint'(record_time);
            decode_ratio = record_ratio;
            decode_open  = 1'b1;
          end
          KIND_HISTORY: begin
            history_records++;
            check(section == SECTION_LIVE, "history record outside its place");
            check(int'(record_count) == expected_history, $sformatf("history count %0d, expected %0d", record_count, expected_history));
            check(longint'(record_time) == expected_trigger_time - expected_history, "history time");
            check(record_ratio == 2'd0, "history ratio");
            check(group_valid == (expected_history != 0), "history record group");
            check(group_restart == group_valid, "history restart flag");
            section      = SECTION_HISTORY;
            decode_time  = longint'(record_time);
            decode_ratio = 0;
            decode_open  = 1'b1;
            history_left = expected_history;
          end
          KIND_RATIO: begin
            ratio_records++;
            check(section == SECTION_LIVE, "ratio record outside the live section");
            check(group_valid && !group_restart, "ratio record without its group");
            check(record_time == group_time, "ratio time is not its group's");
            decode_time  = longint'(record_time);
            decode_ratio = record_ratio;
            decode_open  = 1'b1;
          end
          KIND_PAUSE: begin
            pause_records++;
            check(section == SECTION_LIVE, "pause record outside the live section");
            check(!group_valid, "pause record with a group");
            decode_open = 1'b0;
          end
          KIND_END: begin
            end_records++;
            check(section == SECTION_HISTORY, "end record outside its place");
            check(!group_valid, "end record with a group");
            check(history_left == 0, $sformatf("end with %0d history groups missing", history_left));
            check(longint'(record_time) == expected_stop_time, "end time is not the stop");
            check(record_ratio == 2'd0, "end ratio");
            section      = SECTION_ENDED;
            decode_open  = 1'b0;
            restart_owed = 1'b0;
          end
          default: check(1'b0, "unused record kind");
        endcase
      end

      if (record_valid)
        records_checked++;

      if (group_valid) begin
        groups_checked++;
        check(decode_open, "group with no record to decode it from");
        check(longint'(group_time) == decode_time,
              $sformatf("group time %0d, decoder at %0d", group_time, decode_time));
        check(sample_matches(longint'(group_time), sample_valid, sample_data),
              $sformatf("group at %0d does not match the port", group_time));
        decode_time = decode_time + (longint'(1) << decode_ratio);
        if (section == SECTION_HISTORY) begin
          history_groups++;
          history_left--;
        end else begin
          live_groups++;
        end
      end

      // Arm, trigger and stop times seen from the state
      if (state == ARMED) begin
        if (previous_state != ARMED)
          section = SECTION_NONE;
        armed_cycles++;
      end else begin
        if (state == TRIGGERED && previous_state == ARMED) begin
          expected_history      = (armed_cycles - 1 < 128) ? armed_cycles - 1 : 128;
          expected_trigger_time = now - 1;
          check(longint'(trigger_time) == now - 1, "TRIGGER_TIME");
          check(int'(status[17:10]) == expected_history, "fill count in STATUS");
        end
        if (state == DRAIN && previous_state == TRIGGERED)
          expected_stop_time = now - 1;
        armed_cycles = 0;
      end

      // Expectation for the sample now in T2
      live        = state == TRIGGERED;
      phase_kept  = (keep_ratio == 2'd0) || (keep_ratio == 2'd1 && now[0] == 1'b1)
                 || (keep_ratio == 2'd2 && now[1:0] == 2'd1);
      kept        = live && !paused && phase_kept;
      restart_now = restart_owed || segment_restart_request;
      ratio_now   = ratio_owed || (live && previous_state == TRIGGERED
                                   && (int'(keep_ratio) != previous_ratio
                                       || (previous_paused && !paused)));

      expect_live          = live;
      expect_kept          = kept;
      expect_record        = 1'b0;
      expect_time          = now - 1;
      expect_ratio         = keep_ratio;
      expect_history_group = state == DRAIN && history_present[0];
      history_restart_owed = expect_history_group && restart_now;

      if (kept && (previous_state == ARMED || restart_now)) begin
        expect_record = 1'b1;
        expect_kind   = KIND_RESTART;
        restart_owed  = 1'b0;
        ratio_owed    = 1'b0;
      end else if (kept && ratio_now) begin
        expect_record = 1'b1;
        expect_kind   = KIND_RATIO;
        restart_owed  = restart_now;
        ratio_owed    = 1'b0;
      end else if (live) begin
        if (paused && !(previous_state == TRIGGERED && previous_paused)) begin
          expect_record = 1'b1;
          expect_kind   = KIND_PAUSE;
        end
        restart_owed = restart_now;
        ratio_owed   = ratio_now;
      end else if (state == DRAIN) begin
        restart_owed = restart_now && !expect_history_group;
        ratio_owed   = 1'b0;
      end else begin
        restart_owed = 1'b0;
        ratio_owed   = 1'b0;
      end

      allowed_now    = state == DRAIN && backlog_low && fifo_fill < 8'd112;
      read_allowed_3 = read_allowed_2;
      read_allowed_2 = read_allowed_1;
      read_allowed_1 = allowed_now;

      previous_state  = state;
      previous_ratio  = keep_ratio;
      previous_paused = paused;
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(input bit arm, input bit trigger, input bit stop, input bit clear);
    command_arm          = arm;
    command_trigger      = trigger;
    command_stop         = stop;
    command_clear_status = clear;
    tick();
    command_arm          = 1'b0;
    command_trigger      = 1'b0;
    command_stop         = 1'b0;
    command_clear_status = 1'b0;
  endtask

  task automatic expect_status(input logic [2:0] state, input bit ignored, input bit refused,
                               input string where);
    check(status[2:0] == state, $sformatf("%s: state %0d, expected %0d", where, status[2:0], state));
    check(status[3] == ignored, $sformatf("%s: command-ignored %0b", where, status[3]));
    check(status[4] == refused, $sformatf("%s: arm-refused %0b", where, status[4]));
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit, input string where);
    int waited;
    waited = 0;
    while (status[2:0] != state && waited < limit) begin
      tick();
      waited++;
    end
    check(status[2:0] == state, $sformatf("%s: state %0d never reached", where, state));
  endtask

  task automatic reset_front_end();
    reset = 1'b1;
    tick(4);
    reset = 1'b0;
    tick();
  endtask

  task automatic configure(input int stop_count, input bit decimate, input bit pin);
    capture_config = {pin, decimate, 32'(stop_count)};
  endtask

  task automatic arm_to_armed(input string where);
    command(1, 0, 0, 0);
    wait_state(ARMED, 200, where);
  endtask

  task automatic clear_counters();
    live_groups     = 0;
    history_groups  = 0;
    ratio_records   = 0;
    restart_records = 0;
    pause_records   = 0;
    end_records     = 0;
    history_records = 0;
  endtask

  // One capture: trigger after `delay` armed cycles, `live` live cycles
  task automatic capture(input int delay, input int live, input bit by_count, input bit by_pin,
                         input string where);
    int expected;
    configure(by_count ? live : 0, 1'b0, by_pin);
    clear_counters();
    if (by_pin && delay == 0)
      trc_trigger = 1'b1;
    arm_to_armed(where);
    if (by_pin && delay == 0) begin
      tick();
      trc_trigger = 1'b0;
    end else if (by_pin) begin
      tick(delay - 1);
      trc_trigger = 1'b1;
      tick();
      trc_trigger = 1'b0;
      tick();
    end else begin
      tick(delay);
      command(0, 1, 0, 0);
    end
    check(status[2:0] == TRIGGERED, $sformatf("%s: not triggered", where));
    if (by_count) begin
      wait_state(DRAIN, live + 10, where);
    end else begin
      tick(live - 1);
      command(0, 0, 1, 0);
    end
    wait_state(IDLE, 2000, where);
    tick(3);
    expected = delay < 128 ? delay : 128;
    check(history_groups == expected, $sformatf("%s: %0d history groups, expected %0d", where, history_groups, expected));
    check(expected_stop_time - expected_trigger_time == live,
          $sformatf("%s: %0d live cycles", where, expected_stop_time - expected_trigger_time));
    check(live_groups == live, $sformatf("%s: %0d live groups", where, live_groups));
    check(end_records == 1 && history_records == 1, $sformatf("%s: end or history record count", where));
    check(status[3] == 1'b0 && status[4] == 1'b0, $sformatf("%s: sticky flag set", where));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_reset();
    reset_front_end();
    check(status == {30'd0, segment_count, 8'd0, 1'b0, 2'd0, 1'b1, 1'b1, 1'b0, 1'b0, 3'd0},
          $sformatf("STATUS after reset %h", status));
    check(trigger_time == 48'd0, "TRIGGER_TIME after reset");
    check(!clear_request && !capture_start, "clear outputs after reset");
  endtask

  task automatic test_commands();
    // IDLE
    command(0, 1, 0, 0);
    expect_status(IDLE, 1, 0, "trigger in IDLE");
    command(0, 0, 0, 1);
    expect_status(IDLE, 0, 0, "clear status");
    command(0, 0, 1, 0);
    expect_status(IDLE, 1, 0, "stop in IDLE");
    command(0, 0, 0, 1);
    command(1, 0, 1, 0);
    expect_status(IDLE, 1, 0, "arm and stop in one word");
    command(1, 1, 0, 1);
    expect_status(IDLE, 1, 0, "arm, trigger and clear in one word");
    command(0, 0, 0, 1);
    expect_status(IDLE, 0, 0, "clear status");

    // CLEARING, held by a FIFO that is not empty
    configure(0, 1'b0, 1'b1);
    fifo_fill = 8'd5;
    command(1, 0, 0, 0);
    tick(3);
    expect_status(CLEARING, 0, 0, "arm with words in the FIFO");
    check(!clear_request, "clear requested before the FIFO emptied");
    trc_trigger = 1'b1;
    tick(2);
    trc_trigger = 1'b0;
    expect_status(CLEARING, 0, 0, "trigger pin in CLEARING");
    command(1, 0, 0, 0);
    expect_status(CLEARING, 1, 0, "arm in CLEARING");
    command(0, 0, 0, 1);
    command(0, 1, 0, 0);
    expect_status(CLEARING, 1, 0, "trigger in CLEARING");
    command(0, 0, 0, 1);
    command(0, 0, 1, 0);
    expect_status(CLEARING, 1, 0, "stop in CLEARING");
    command(0, 0, 0, 1);
    buffer_pages   = 8'd9;
    capture_config = 34'h2_0000_0000;
    fifo_fill      = 8'd0;
    wait_state(ARMED, 100, "clear");
    check(page_count_minus_one == 8'd9, "page count not latched");
    check(decimation_enable == 1'b0, "decimation enable not latched");

    // ARMED
    command(1, 0, 0, 0);
    expect_status(ARMED, 1, 0, "arm in ARMED");
    command(0, 0, 0, 1);
    clear_counters();
    tick(20);
    command(0, 0, 1, 0);
    tick();
    expect_status(IDLE, 0, 0, "stop in ARMED");
    tick(10);
    check(history_records == 0 && live_groups == 0, "stop in ARMED wrote data");

    // TRIGGERED
    arm_to_armed("re-arm");
    tick(5);
    command(0, 1, 0, 0);
    expect_status(TRIGGERED, 0, 0, "trigger in ARMED");
    command(1, 0, 0, 0);
    expect_status(TRIGGERED, 1, 0, "arm in TRIGGERED");
    command(0, 0, 0, 1);
    command(0, 1, 0, 0);
    expect_status(TRIGGERED, 1, 0, "trigger in TRIGGERED");
    command(0, 0, 0, 1);
    trc_trigger = 1'b1;
    tick(2);
    trc_trigger = 1'b0;
    expect_status(TRIGGERED, 0, 0, "trigger pin in TRIGGERED");

    // DRAIN, held by the backlog
    backlog_low = 1'b0;
    command(0, 0, 1, 0);
    expect_status(DRAIN, 0, 0, "stop in TRIGGERED");
    command(1, 0, 0, 0);
    expect_status(DRAIN, 1, 0, "arm in DRAIN");
    command(0, 0, 0, 1);
    command(0, 1, 0, 0);
    expect_status(DRAIN, 1, 0, "trigger in DRAIN");
    command(0, 0, 0, 1);
    command(0, 0, 1, 0);
    expect_status(DRAIN, 1, 0, "stop in DRAIN");
    command(0, 0, 0, 1);

    // ENDING, held by a late end_done
    hold_end    = 1'b1;
    backlog_low = 1'b1;
    wait_state(ENDING, 100, "drain");
    command(1, 0, 0, 0);
    expect_status(ENDING, 1, 0, "arm in ENDING");
    command(0, 0, 0, 1);
    command(0, 1, 0, 0);
    expect_status(ENDING, 1, 0, "trigger in ENDING");
    command(0, 0, 0, 1);
    command(0, 0, 1, 0);
    expect_status(ENDING, 1, 0, "stop in ENDING");
    command(0, 0, 0, 1);
    tick(10);
    expect_status(ENDING, 0, 0, "ENDING without end_done");
    hold_end = 1'b0;
    wait_state(IDLE, 10, "end_done");

    // Pin and command trigger together, pin trigger with a stop
    configure(0, 1'b0, 1'b1);
    arm_to_armed("pin and command");
    tick(3);
    trc_trigger = 1'b1;
    tick();
    trc_trigger = 1'b0;
    command(0, 1, 0, 0);
    expect_status(TRIGGERED, 0, 0, "pin and command trigger together");
    command(0, 0, 1, 0);
    wait_state(IDLE, 300, "pin and command");
    arm_to_armed("pin with stop");
    tick(3);
    trc_trigger = 1'b1;
    tick();
    trc_trigger = 1'b0;
    command(0, 0, 1, 0);
    expect_status(IDLE, 0, 0, "pin trigger with a stop command");
  endtask

  task automatic test_refusals();
    config_loaded = 1'b0;
    command(1, 0, 0, 0);
    expect_status(IDLE, 0, 1, "arm without configuration");
    command(0, 0, 0, 1);
    config_loaded = 1'b1;
    noc_ready_level = 1'b0;
    command(1, 0, 0, 0);
    expect_status(IDLE, 0, 1, "arm with the noc side not ready");
    check(status[6] == 1'b0, "noc ready bit");
    command(0, 0, 0, 1);
    noc_ready_level = 1'b1;
    buffer_pages = 8'd0;
    command(1, 0, 0, 0);
    expect_status(IDLE, 0, 1, "arm with one page");
    command(1, 0, 0, 1);
    expect_status(IDLE, 0, 1, "refused arm with a clear");
    command(0, 0, 0, 1);
    expect_status(IDLE, 0, 0, "clear status");
    buffer_pages = 8'd1;
    arm_to_armed("arm with two pages");
    command(0, 0, 1, 0);
    expect_status(IDLE, 0, 0, "stop after arm");
  endtask

  task automatic test_trigger_delays();
    capture(0,   50, 1, 1, "trigger 0 after arm");
    capture(1,   50, 0, 0, "trigger 1 after arm");
    capture(40,  50, 1, 0, "trigger 40 after arm");
    capture(127, 50, 0, 1, "trigger 127 after arm");
    capture(128, 50, 1, 1, "trigger 128 after arm");
    capture(300, 50, 0, 0, "trigger 300 after arm");
    capture(2,   1,  1, 0, "stop count 1");
    capture(130, 1,  0, 1, "stop command after one live cycle");
  endtask

  task automatic test_drain_pacing();
    int groups_before;
    configure(20, 1'b0, 1'b0);
    clear_counters();
    arm_to_armed("pacing");
    tick(200);
    command(0, 1, 0, 0);
    backlog_low = 1'b0;
    wait_state(DRAIN, 40, "pacing");
    tick(200);
    check(history_groups == 0, "history drained with backlog_low low");
    backlog_low = 1'b1;
    fifo_fill   = 8'd112;
    tick(100);
    check(history_groups == 0, "history drained with the FIFO at 112");
    fifo_fill = 8'd111;
    tick(10);
    check(history_groups > 0, "history did not start at a fill of 111");
    for (int i = 0; i < 400; i++) begin
      backlog_low = 1'($urandom);
      fifo_fill   = 8'(100 + $urandom % 20);
      tick();
    end
    backlog_low = 1'b1;
    fifo_fill   = 8'd0;
    wait_state(IDLE, 400, "pacing");
    check(history_groups == 128, "paced history incomplete");
    check(ratio_records == 0 && pause_records == 0, "ratio or pause record in the history");
  endtask

  task automatic test_decimation();
    configure(0, 1'b1, 1'b0);
    clear_counters();
    arm_to_armed("decimation");
    tick(10);
    command(0, 1, 0, 0);
    tick(20);
    fifo_fill = 8'd97;
    tick(2);
    check(keep_ratio == 2'd1, "no step to one in two");
    tick(13);
    check(keep_ratio == 2'd1, "second step inside the hold");
    tick(2);
    check(keep_ratio == 2'd2, "no step to one in four");
    tick(40);
    check(keep_ratio == 2'd2, "ratio left one in four");
    fifo_fill    = 8'd40;
    backlog_high = 1'b1;
    backlog_low  = 1'b0;
    tick(40);
    check(keep_ratio == 2'd2, "returned with the backlog high");
    fifo_fill    = 8'd31;
    backlog_high = 1'b0;
    tick(20);
    check(keep_ratio == 2'd2, "returned with backlog_low low");
    backlog_low = 1'b1;
    tick(2);
    check(keep_ratio == 2'd0, "no return to full rate");
    backlog_high = 1'b1;
    backlog_low  = 1'b0;
    tick(18);
    check(keep_ratio == 2'd1, "backlog did not step down");
    backlog_high = 1'b0;
    backlog_low  = 1'b1;
    tick(20);
    check(keep_ratio == 2'd0, "no return after the backlog");
    check(ratio_records >= 4, $sformatf("%0d ratio records", ratio_records));
    fifo_fill = 8'd0;
    command(0, 0, 1, 0);
    wait_state(IDLE, 400, "decimation");

    // Disabled: the ratio holds, the pause still acts
    configure(0, 1'b0, 1'b0);
    clear_counters();
    arm_to_armed("decimation disabled");
    tick(3);
    command(0, 1, 0, 0);
    fifo_fill = 8'd111;
    tick(40);
    check(keep_ratio == 2'd0, "ratio moved with decimation disabled");
    check(!paused, "paused under 112");
    fifo_fill = 8'd112;
    tick(20);
    check(paused, "no pause with decimation disabled");
    fifo_fill = 8'd0;
    tick(20);
    command(0, 0, 1, 0);
    wait_state(IDLE, 400, "decimation disabled");
    check(pause_records == 1 && ratio_records == 1, "pause and resume records");
  endtask

  task automatic test_pause();
    configure(0, 1'b1, 1'b0);
    clear_counters();
    arm_to_armed("pause");
    tick(50);
    command(0, 1, 0, 0);
    tick(10);
    fifo_fill = 8'd112;
    tick(5);
    check(paused, "not paused at 112");
    fifo_fill = 8'd96;
    tick(30);
    check(paused, "resumed at 96");
    check(pause_records == 1, "pause record count");
    fifo_fill = 8'd95;
    tick(30);
    check(!paused, "not resumed under 96");
    fifo_fill = 8'd110;
    tick(20);
    check(!paused, "paused again under 112");
    fifo_fill = 8'd120;
    tick(3);
    fifo_fill = 8'd0;
    tick(60);
    fifo_fill = 8'd112;
    tick(3);
    command(0, 0, 1, 0);
    fifo_fill = 8'd0;
    wait_state(IDLE, 400, "pause");
    check(pause_records == 3, $sformatf("%0d pause records", pause_records));
  endtask

  task automatic test_restart_tagging();
    configure(0, 1'b1, 1'b0);
    clear_counters();
    arm_to_armed("restart");
    tick(60);
    command(0, 1, 0, 0);
    tick(10);

    // Full rate, then one in two with the request on a dropped cycle
    segment_restart_request = 1'b1;
    tick();
    segment_restart_request = 1'b0;
    tick(10);
    fifo_fill = 8'd100;
    tick(3);
    fifo_fill = 8'd50;
    tick(30);
    for (int i = 0; i < 2; i++) begin
      segment_restart_request = 1'b1;
      tick();
      segment_restart_request = 1'b0;
      tick(5);
    end

    // Request in the cycle that a new ratio takes effect
    fifo_fill = 8'd100;
    tick();
    segment_restart_request = 1'b1;
    tick();
    segment_restart_request = 1'b0;
    fifo_fill = 8'd50;
    tick(20);

    // Request during a pause
    fifo_fill = 8'd115;
    tick(5);
    segment_restart_request = 1'b1;
    tick();
    segment_restart_request = 1'b0;
    tick(5);
    fifo_fill = 8'd20;
    tick(40);
    check(restart_records >= 5, $sformatf("%0d restart records", restart_records));

    // Request at the stop: the history record serves it
    restart_records = 0;
    fifo_fill       = 8'd0;
    command(0, 0, 1, 0);
    segment_restart_request = 1'b1;
    backlog_low             = 1'b0;
    tick();
    segment_restart_request = 1'b0;
    tick(20);
    backlog_low = 1'b1;
    tick(40);
    check(restart_records == 0, "restart placed ahead of the history record");
    segment_restart_request = 1'b1;
    tick();
    segment_restart_request = 1'b0;
    wait_state(IDLE, 400, "restart");
    check(restart_records == 1, $sformatf("%0d restarts in the history", restart_records));
  endtask

  task automatic test_aborts();
    // noc side lost in each capture state
    configure(0, 1'b0, 1'b0);
    arm_to_armed("abort in ARMED");
    noc_ready_level = 1'b0;
    tick(2);
    expect_status(IDLE, 0, 0, "noc lost in ARMED");
    noc_ready_level = 1'b1;

    arm_to_armed("abort in TRIGGERED");
    tick(30);
    command(0, 1, 0, 0);
    tick(30);
    noc_ready_level = 1'b0;
    tick(2);
    expect_status(IDLE, 0, 0, "noc lost in TRIGGERED");
    noc_ready_level = 1'b1;

    arm_to_armed("abort in DRAIN");
    tick(30);
    command(0, 1, 0, 0);
    tick(5);
    backlog_low = 1'b0;
    command(0, 0, 1, 0);
    tick(5);
    noc_ready_level = 1'b0;
    tick(2);
    expect_status(IDLE, 0, 0, "noc lost in DRAIN");
    noc_ready_level = 1'b1;
    backlog_low     = 1'b1;

    hold_end = 1'b1;
    arm_to_armed("abort in ENDING");
    tick(3);
    command(0, 1, 0, 0);
    tick(5);
    command(0, 0, 1, 0);
    wait_state(ENDING, 100, "abort in ENDING");
    noc_ready_level = 1'b0;
    tick(2);
    expect_status(IDLE, 0, 0, "noc lost in ENDING");
    noc_ready_level = 1'b1;
    hold_end        = 1'b0;
    tick(10);

    // noc side lost while the FIFO empties
    fifo_fill = 8'd3;
    command(1, 0, 0, 0);
    tick(5);
    noc_ready_level = 1'b0;
    tick(2);
    expect_status(IDLE, 0, 0, "noc lost in CLEARING");
    noc_ready_level = 1'b1;
    fifo_fill       = 8'd0;

    // noc_ready trailing clear_done
    ready_lag = 3;
    arm_to_armed("noc_ready three cycles late");
    command(0, 0, 1, 0);
    ready_lag = 50;
    command(1, 0, 0, 0);
    wait_state(IDLE, 100, "noc_ready never back");
    check(!capture_start, "capture started without the noc side");
    tick(50);
    ready_lag = 0;

    // trc reset in a capture, then a capture after it
    arm_to_armed("trc reset");
    tick(10);
    command(0, 1, 0, 0);
    tick(17);
    reset_front_end();
    expect_status(IDLE, 0, 0, "after trc reset");
    capture(40, 30, 1, 0, "trigger 40 after a trc reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    test_reset();
    test_commands();
    test_refusals();
    test_trigger_delays();
    test_drain_pacing();
    test_decimation();
    test_pause();
    test_restart_tagging();
    test_aborts();
    tick(10);
    $display("%0d groups and %0d records checked, last data word %h", groups_checked, records_checked,
             trc_data[31:0]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
