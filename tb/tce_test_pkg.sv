// =============================================================================
// tce_test_pkg.sv    Runs of the top-level testbench
// =============================================================================

package tce_test_pkg;

  import tce_model_pkg::*;
  import tce_bench_pkg::*;

  localparam real       TRC_RESET_NS  = 40.0;
  localparam real       NOC_RESET_NS  = 40.0;
  localparam real       RING_RESET_NS = 30.0;
  localparam bit [39:0] BASE_A        = 40'h12_3450_0000;
  localparam bit [39:0] BASE_B        = 40'h80_0000_0000;
  localparam bit [39:0] BASE_C        = 40'h00_0010_0000;
  localparam int        INDEX_READ_LEAD = 15;
  localparam int        INDEX_SWEEP     = 4;

  class tce_test;

    virtual tce_bench_if vif;
    tce_axi_state        axi;
    tce_ring_state       ring;
    tce_trace_state      trace;
    tce_random           random;

    string               test_name;
    int                  failures;
    real                 watchdog_ns;
    int                  depth;
    tce_capture          captures [int];
    int                  capture_number;
    bit [39:0]           config_base;
    int                  config_pages;
    bit                  config_decimation;
    bit                  config_pin;
    longint              config_stop;
    real                 arm_trc_phase;
    real                 arm_noc_phase;
    real                 calibrated_trc_phase;
    real                 calibrated_noc_phase;
    bit [63:0]           known_entry [int];
    longint              arm_latency;
    bit                  verbose;

    function new(virtual tce_bench_if vif, tce_axi_state axi, tce_ring_state ring,
                 tce_trace_state trace, string test_name);
      this.vif       = vif;
      this.axi       = axi;
      this.ring      = ring;
      this.trace     = trace;
      this.random    = trace.random;
      this.test_name = test_name;
      failures       = 0;
      depth          = 8;
      capture_number = 0;
      verbose        = $test$plusargs("verbose");
      case (test_name)
        "workload":         watchdog_ns = 150000.0;
        "reset_each":       watchdog_ns = 400000.0;
        "reset_min_length": watchdog_ns = 600000.0;
        default:            watchdog_ns = 300000.0;
      endcase
    endfunction

    function void progress(string text);
      if (verbose)
        $display("  %0.3f ns: %s", $realtime, text);
    endfunction

    function longint trc_now();
      return vif.trc_rise_edges - 3;
    endfunction

    // Time since the last rising edge of a clock, at a time now or later
    function real clock_phase(real time_ns, real rise_ns, real period_ns);
      return (time_ns - rise_ns) - period_ns * $floor((time_ns - rise_ns) / period_ns);
    endfunction

    // ========================================================================
    // Results
    // ========================================================================

    function void fail(string text);
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    endfunction

    function void note(string text);
      $display("  %0.3f ns: %s", $realtime, text);
    endfunction

    task finish_run();
      repeat (4) @(negedge vif.clk_ring);
      forward_errors();
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failures in %s", failures, test_name);
      $finish;
    endtask

    // ========================================================================
    // Background work
    // ========================================================================

    // Findings of the slave and the ring master, as they come
    function void forward_errors();
      while (axi.errors.size() > 0)
        fail(axi.errors.pop_front());
      while (ring.errors.size() > 0)
        fail(ring.errors.pop_front());
      foreach (captures[i])
        while (captures[i].arrival_errors.size() > 0)
          fail(captures[i].arrival_errors.pop_front());
    endfunction

    // Beats go to the capture that owned the bus when their address was taken
    task dispatch();
      forever begin
        @(negedge vif.clk_noc);
        while (axi.beats.size() > 0) begin
          if (!captures.exists(axi.beats[0].owner))
            fail($sformatf("write beat at %h with no capture armed", axi.beats[0].address));
          else
            captures[axi.beats[0].owner].add_word(axi.beats[0].address, axi.beats[0].data,
                                                  axi.beats[0].ns);
          void'(axi.beats.pop_front());
        end
        forward_errors();
      end
    endtask

    task watchdog();
      forever begin
        #1000.0;
        progress($sformatf("bursts %0d, outstanding %0d, beats pending %0d, trc time %0d",
                           axi.burst_number, axi.outstanding, axi.beats.size(), trc_now()));
        if ($realtime > watchdog_ns) begin
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
          $display("BENCH FAIL %0d failures", failures);
          $finish;
        end
      end
    endtask

    task collect(int tag, output bit [87:0] reply, output bit was_lost);
      while (!ring.replies.exists(tag) && !ring.lost[tag])
        @(negedge vif.clk_ring);
      was_lost = ring.lost[tag];
      reply = was_lost ? '0 : ring.replies[tag];
    endtask

    task access(bit [87:0] frame, output bit [87:0] reply, output bit was_lost);
      int tag;
      tag = ring.post(frame);
      collect(tag, reply, was_lost);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Pins change 0.2 ns after a falling edge of their own clock, away from
    // every rising edge.
    task reset_trc(real length_ns);
      @(negedge vif.clk_trc);
      #0.2;
      vif.rst_trc_n = 1'b0;
      #(length_ns);
      vif.rst_trc_n = 1'b1;
    endtask

    task reset_noc(real length_ns);
      @(negedge vif.clk_noc);
      #0.2;
      vif.rst_noc_n = 1'b0;
      #(length_ns);
      vif.rst_noc_n = 1'b1;
    endtask

    task reset_ring(real length_ns);
      @(negedge vif.clk_ring);
      #0.2;
      vif.rst_ring_n = 1'b0;
      #(length_ns);
      vif.rst_ring_n = 1'b1;
    endtask

    task wait_out_of_reset();
      while (vif.trc_rise_edges < 8 || vif.noc_rise_edges < 8 || vif.ring_rise_edges < 4)
        @(negedge vif.clk_ring);
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================

    // A served frame must come back with its header and address as sent, done
    // set, and for a write its data unchanged.
    function void check_served(bit [87:0] sent, bit [87:0] reply, string what);
      if (reply[5:0] != sent[5:0] || reply[7] != 1'b1 || reply[23:8] != sent[23:8])
        fail($sformatf("%s: reply header %s, sent %s", what, frame_text(reply), frame_text(sent)));
      if (sent[5:4] == OP_WRITE && reply[87:24] != sent[87:24])
        fail($sformatf("%s: write frame data changed to %h", what, reply[87:24]));
      if (reply[6] && sent[5:4] == OP_READ && reply[87:24] != '0)
        fail($sformatf("%s: failed read returns data %h, must be 0", what, reply[87:24]));
    endfunction

    task ring_read(bit [15:0] address, output bit [63:0] data, output bit error);
      bit [87:0] frame;
      bit [87:0] reply;
      bit        lost;
      frame = make_frame(4'd0, OP_READ, 1'b0, 1'b0, address, '0);
      access(frame, reply, lost);
      if (lost) begin
        data  = '0;
        error = 1'b1;
        return;
      end
      check_served(frame, reply, $sformatf("read of %04h", address));
      data  = frame_data(reply);
      error = frame_error(reply);
      progress($sformatf("read %04h: %h, error %0b", address, data, error));
    endtask

    task ring_write(bit [15:0] address, bit [63:0] data, output bit error);
      bit [87:0] frame;
      bit [87:0] reply;
      bit        lost;
      frame = make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, address, data);
      access(frame, reply, lost);
      if (lost) begin
        error = 1'b1;
        return;
      end
      check_served(frame, reply, $sformatf("write of %04h", address));
      error = frame_error(reply);
      progress($sformatf("write %04h: %h, error %0b", address, data, error));
    endtask

    task read_ok(bit [15:0] address, output bit [63:0] data);
      bit error;
      ring_read(address, data, error);
      if (error)
        fail($sformatf("read of register %04h failed", address));
    endtask

    task write_ok(bit [15:0] address, bit [63:0] data);
      bit error;
      ring_write(address, data, error);
      if (error)
        fail($sformatf("write of register %04h failed", address));
    endtask

    task command(bit [63:0] value);
      write_ok(REG_COMMAND, value);
    endtask

    function int state_of(bit [63:0] status);
      return int'(status[2:0]);
    endfunction

    task wait_state(int wanted, real timeout_ns, output bit [63:0] status);
      realtime give_up;
      give_up = $realtime + timeout_ns;
      forever begin
        read_ok(REG_STATUS, status);
        if (state_of(status) == wanted)
          return;
        if ($realtime > give_up) begin
          fail($sformatf("STATUS state is %0d after %0.0f ns, waiting for %0d", state_of(status),
                         timeout_ns, wanted));
          return;
        end
      end
    endtask

    task learn_depth();
      bit [63:0] id;
      read_ok(REG_ID, id);
      if (id[63:32] != 32'h54434531 || id[31:16] != 16'd0 || id[7:0] != 8'd1)
        fail($sformatf("ID reads %h", id));
      depth = int'(id[15:8]);
      if (depth < 4 || depth > 12) begin
        fail($sformatf("ID gives DICT_DEPTH %0d, outside 4 to 12", depth));
        depth = 8;
      end
    endtask

    // ========================================================================
    // Captures
    // ========================================================================

    function bit [63:0] capture_config(bit decimation, bit pin, longint stop_count);
      return {30'd0, pin, decimation, stop_count[31:0]};
    endfunction

    function bit [63:0] buffer_config(bit [39:0] base, int pages);
      return {16'd0, 8'(pages - 1), base[39:12], 12'd0};
    endfunction

    task configure(bit [39:0] base, int pages, bit decimation, bit pin, longint stop_count);
      int tags [2];

      config_base       = base;
      config_pages      = pages;
      config_decimation = decimation;
      config_pin        = pin;
      config_stop       = stop_count;
      tags[0] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_CAPTURE_CONFIG,
                                     capture_config(decimation, pin, stop_count)));
      tags[1] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_BUFFER_CONFIG,
                                     buffer_config(base, pages)));
      collect_ok(tags[0], "write of CAPTURE_CONFIG");
      collect_ok(tags[1], "write of BUFFER_CONFIG");
    endtask

    function tce_capture new_capture(string label);
      tce_capture capture;
      capture = new(capture_number, label, depth, trace.store);
      capture.base       = config_base;
      capture.pages      = config_pages;
      capture.decimation = config_decimation;
      capture.stop_count = config_stop;
      captures[capture_number] = capture;
      capture_number++;
      return capture;
    endfunction

    // The bus belongs to the new capture from the arm on. A finished capture
    // has sent every word by then, and an aborted one sends no new address.
    task post_arm(tce_capture capture, output int tag);
      axi.owner        = capture.number;
      axi.owner_bursts = 0;
      axi.window_base  = capture.base;
      axi.window_bytes = 4096 * capture.pages;
      tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      capture.armed_after = ring.access_trc[tag];
      arm_trc_phase = clock_phase(ring.access_ns[tag], vif.trc_rise_ns, vif.trc_period_ns);
      arm_noc_phase = clock_phase(ring.access_ns[tag], vif.noc_rise_ns, vif.noc_period_ns);
    endtask

    task collect_ok(int tag, string what);
      bit [87:0] reply;
      bit        lost;
      collect(tag, reply, lost);
      if (lost || frame_error(reply) || !frame_done(reply))
        fail($sformatf("%s: frame %s", what, lost ? "lost" : frame_text(reply)));
    endtask

    task arm(tce_capture capture);
      int tag;
      post_arm(capture, tag);
      collect_ok(tag, "arm");
    endtask

    task arm_and_wait(tce_capture capture);
      bit [63:0] status;
      arm(capture);
      wait_state(STATE_ARMED, 20000.0, status);
    endtask

    // Trigger on the sample taken a number of cycles from now
    task trigger_after(tce_capture capture, int cycles);
      capture.trigger_time = trc_now() + 1 + cycles;
      trace.trigger_at = capture.trigger_time;
      while (trc_now() < capture.trigger_time)
        @(negedge vif.clk_trc);
    endtask

    task wait_cycles(longint cycles);
      repeat (cycles) @(negedge vif.clk_trc);
    endtask

    task wait_until_time(longint time_value);
      while (trc_now() + 1 < time_value)
        @(negedge vif.clk_trc);
    endtask

    task wait_for_words(tce_capture capture, longint words, real timeout_ns);
      realtime give_up;
      give_up = $realtime + timeout_ns;
      while (capture.stream.words.size() < words && $realtime < give_up)
        @(negedge vif.clk_noc);
    endtask

    // Waits for IDLE and every word, checks the stream, the status, the index
    // entries and each page decoded from its own entry.
    // The runs clear the sticky flags after each command that sets them, so
    // an ordinary capture must end with both flags clear.
    task finish_capture(tce_capture capture);
      bit [63:0] status;
      wait_state(STATE_IDLE, 200000.0, status);
      if (status[4:3] != 2'b00)
        fail($sformatf("%s: STATUS %h, the command-ignored or arm-refused flag is set", capture.name(),
                       status));
      complete_capture(capture, int'(status[33:18]));
    endtask

    task complete_capture(tce_capture capture, int segments);
      bit [63:0] trigger_time;
      bit [63:0] entry;
      int        pages;
      int        tags [int];
      bit [87:0] reply;
      bit        lost;
      tce_stream view;
      string     error;
      int        segment;
      int        notes_printed;

      read_ok(REG_TRIGGER_TIME, trigger_time);
      wait_for_words(capture, longint'(segments) * SEGMENT_WORDS, 100000.0);
      repeat (40) @(negedge vif.clk_noc);

      capture.check(1'b1);
      foreach (capture.errors[i])
        fail(capture.errors[i]);
      foreach (capture.notes[i])
        note(capture.notes[i]);
      notes_printed = capture.notes.size();
      if (capture.errors.size() > 0)
        return;

      if (capture.stream.words.size() != segments * SEGMENT_WORDS)
        fail($sformatf("%s: STATUS gives %0d segments, %0d words arrived", capture.name(),
                       segments, capture.stream.words.size()));
      if (longint'(trigger_time) != capture.seen_trigger_time)
        fail($sformatf("%s: TRIGGER_TIME %0d, the stream starts at %0d", capture.name(),
                       trigger_time, capture.seen_trigger_time));

      // Index entries and pages, read back to back
      pages = (segments < capture.pages) ? segments : capture.pages;
      for (int page = 0; page < pages; page++)
        tags[page] = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_INDEX + 16'(page), '0));
      for (int page = 0; page < pages; page++) begin
        collect(tags[page], reply, lost);
        if (lost || frame_error(reply)) begin
          fail($sformatf("%s: read of INDEX[%0d] failed", capture.name(), page));
          continue;
        end
        entry = frame_data(reply);
        known_entry[page] = entry;
        view = new();
        segment = capture.page_segment(page);
        for (int w = 0; w < 2 * SEGMENT_WORDS; w++) begin
          longint address;
          address = (longint'(capture.base) >> 5) +
                    longint'(((segment + w / SEGMENT_WORDS) % capture.pages) * SEGMENT_WORDS
                             + w % SEGMENT_WORDS);
          if (w >= SEGMENT_WORDS && segment + 1 >= segments)
            break;
          view.words.push_back(axi.dram.exists(address) ? axi.dram[address] : '0);
        end
        capture.check_page(page, entry, view, error);
        if (error != "")
          fail(error);
      end

      foreach (capture.notes[i])
        if (i >= notes_printed)
          note(capture.notes[i]);
      $display("  %s: %0d segments, %0d groups, history %0d, trigger %0d, stop %0d, ratio changes %0d, pauses %0d",
               capture.name(), segments, capture.group_time.size(), capture.seen_history,
               capture.seen_trigger_time, capture.seen_stop_time, capture.ratio_changes,
               capture.record_count[KIND_PAUSE]);
    endtask

    // Write responses and their errors as counted by the slave since rst_noc_n
    task check_noc_status();
      bit [63:0] value;
      realtime   give_up;
      give_up = $realtime + 20000.0;
      while (axi.outstanding != 0 && $realtime < give_up)
        @(negedge vif.clk_noc);
      repeat (8) @(negedge vif.clk_ring);
      read_ok(REG_NOC_STATUS, value);
      if (value[15:0] != 16'(axi.responses_sent))
        fail($sformatf("NOC_STATUS counts %0d responses, %0d were sent", value[15:0],
                       axi.responses_sent));
      if (value[31:16] != 16'((axi.errors_sent > 65535) ? 65535 : axi.errors_sent))
        fail($sformatf("NOC_STATUS counts %0d error responses, %0d were sent", value[31:16],
                       axi.errors_sent));
      if (value[32] != (axi.errors_sent > 0))
        fail($sformatf("NOC_STATUS error flag %0b after %0d error responses", value[32],
                       axi.errors_sent));
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================

    task start_up();
      bit [63:0] value;

      // All resets from time 0, released one after another
      #45.3 vif.rst_ring_n = 1'b1;
      #2.0  vif.rst_noc_n  = 1'b1;
      #2.3  vif.rst_trc_n  = 1'b1;
      wait_out_of_reset();
      learn_depth();
      write_ok(REG_RESET_STATUS, 64'd3);
      read_ok(REG_RESET_STATUS, value);
      if (value != 64'd0)
        fail($sformatf("RESET_STATUS reads %h after a write of ones", value));
    endtask

    // ========================================================================
    // Helpers of the runs
    // ========================================================================

    task expect_register(bit [15:0] address, bit [63:0] wanted, string what);
      bit [63:0] value;
      read_ok(address, value);
      if (value != wanted)
        fail($sformatf("%s: register %04h reads %h, expected %h", what, address, value, wanted));
    endtask

    task read_status(output bit [63:0] status);
      read_ok(REG_STATUS, status);
    endtask

    task clear_flags();
      command(COMMAND_CLEAR);
    endtask

    task stop_by_command(tce_capture capture);
      int tag;
      tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_STOP));
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      capture.stop_after  = ring.access_trc[tag];
      capture.stop_before = ring.access_trc[tag] + 80;
      collect_ok(tag, "stop");
    endtask

    task set_traffic_phase(string phase);
      case (phase)
        "hit":     trace.traffic.set_all(DATA_PALETTE, 100);
        "idle":    trace.traffic.set_all(DATA_IDLE, 0);
        "literal": trace.traffic.set_all(DATA_LITERAL, 100);
        "mixed":   trace.traffic.set_all(DATA_MIXED, 100);
        default:   fail({"unknown traffic phase ", phase});
      endcase
    endtask

    // All-hit, all-idle, single-sample and four-literal traffic. The open
    // word may hold up to 255 bits when the literals start, and each adds 9
    // bits of backlog, so eight of them stay under the decimation threshold.
    task latency_traffic();
      set_traffic_phase("hit");
      wait_cycles(150);
      set_traffic_phase("idle");
      wait_cycles(150);
      trace.traffic.mode[2] = DATA_LITERAL;
      trace.traffic.valid_percent[2] = 100;
      wait_cycles(1);
      set_traffic_phase("idle");
      wait_cycles(150);
      set_traffic_phase("literal");
      wait_cycles(8);
    endtask

    // Two literal channels beside a ramp and a counter, about 150 bits a group
    task ramp_traffic();
      trace.traffic.set_all(DATA_LITERAL, 100);
      trace.traffic.mode[0] = DATA_RAMP;
      trace.traffic.mode[1] = DATA_COUNTER;
      trace.traffic.valid_percent[1] = 75;
      trace.traffic.value[1] = 64'h0000_0000_ffff_ff00;
    endtask

    // Ramps whose first sample after a restart always needs 22 bits
    task fixed_ramp_traffic();
      trace.traffic.set_all(DATA_RAMP, 100);
      for (int c = 0; c < CHANNELS; c++)
        trace.traffic.ramp_offset[c] = (64'd1 << 20) + (64'(c) << 17);
    endtask

    // Aborted capture: every word that arrived is the next word of its stream
    task check_aborted(tce_capture capture, bit whole_bursts);
      repeat (200) @(negedge vif.clk_noc);
      capture.check(1'b0);
      foreach (capture.errors[i])
        fail(capture.errors[i]);
      if (whole_bursts && capture.stream.words.size() % 16 != 0)
        fail($sformatf("%s: %0d words arrived, not whole bursts", capture.name(),
                       capture.stream.words.size()));
    endtask

    task wait_noc_ready(real timeout_ns);
      bit [63:0] status;
      realtime   give_up;
      give_up = $realtime + timeout_ns;
      forever begin
        read_status(status);
        if (status[6])
          return;
        if ($realtime > give_up) begin
          fail("the noc side does not become ready");
          return;
        end
      end
    endtask

    // Starts a capture that triggers on its first armed cycle
    task start_held_capture(tce_capture capture);
      bit [63:0] status;
      realtime   give_up;
      trace.trigger_hold = 1'b1;
      arm(capture);
      give_up = $realtime + 20000.0;
      forever begin
        read_status(status);
        if (state_of(status) >= STATE_TRIGGERED || capture.stream.words.size() > 0)
          break;
        if ($realtime > give_up) begin
          fail($sformatf("STATUS %h: no trigger with the pin held through the arm", status));
          break;
        end
      end
      trace.trigger_hold = 1'b0;
    endtask

    function int popcount4(bit [3:0] value);
      return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
    endfunction

    // ========================================================================
    // workload
    // ========================================================================

    task run_workload();
      tce_capture capture;
      real        port_share;
      longint     window_start;
      longint     window_end;
      realtime    ns_start;
      realtime    ns_end;
      longint     sample_bits;
      longint     beats;

      // The sustained stream averages 189.8 bits a clk_trc cycle (block
      // specification 4.4), 93% of the port at the sign-off periods. It must
      // pass without a ratio change or pause wherever it takes no more of the
      // port than that, and be decimated wherever it takes more than all of it.
      port_share = 189.8 * vif.noc_period_ns / (real'(WORD_BITS) * vif.trc_period_ns);
      configure(BASE_A, 128, 1'b1, 1'b1, 0);
      capture = new_capture("workload");
      capture.expect_steady = (port_share <= 0.93);
      set_traffic_phase("hit");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      latency_traffic();

      // Measurement window on the sustained stream. At most three literals a
      // cycle keep every group under 239 bits, so the backlog stays under 302
      // bits and no decimation may occur.
      trace.traffic.literal_percent = 40;
      trace.traffic.literal_limit   = 3;
      trace.traffic.delta_low  = 24;
      trace.traffic.delta_high = 32;
      set_traffic_phase("mixed");
      wait_cycles(600);
      window_start = trc_now() + 1;
      ns_start = $realtime + 150.0;
      wait_cycles(6000);
      window_end = trc_now() + 1;
      ns_end = $realtime + 150.0;
      wait_cycles(400);
      stop_by_command(capture);
      finish_capture(capture);

      sample_bits = 0;
      foreach (capture.group_time[i])
        if (capture.group_live[i] && capture.group_time[i] >= window_start &&
            capture.group_time[i] < window_end)
          sample_bits += 64 * popcount4(capture.group_valid[i]);
      beats = 0;
      foreach (capture.word_ns[i])
        if (capture.word_ns[i] >= ns_start && capture.word_ns[i] < ns_end)
          beats++;
      $display("FIGURE encoded_bits_per_cycle %0.2f", real'(sample_bits) / real'(window_end - window_start));
      $display("FIGURE axi_write_gbytes_per_s %0.3f", real'(beats) * 32.0 / (ns_end - ns_start));
      if (port_share > 1.0 && capture.ratio_changes == 0)
        fail($sformatf("the stream takes %0.2f of the port, but the keep ratio never changed", port_share));
      check_noc_status();
    endtask

    // ========================================================================
    // decimation
    // ========================================================================

    task run_decimation();
      tce_capture capture;
      longint     start;
      int         returns;

      // Four-literal groups at each open-word fill from 240 to 255 bits. Idle
      // and four-literal groups are both 9 bits modulo 256, so group k starts
      // at bit 64 + 9k modulo 256.
      configure(BASE_A, 16, 1'b1, 1'b1, 300);
      capture = new_capture("four literals at each word edge");
      capture.expect_steady = 1'b1;
      capture.history_expected = 128;
      set_traffic_phase("idle");
      arm_and_wait(capture);
      wait_cycles(140);
      start = trc_now() + 1 + 20;
      trace.literal_at[start] = 1'b1;
      for (int k = 0; k < 256; k++)
        if ((64 + 9 * k) % 256 >= 240)
          trace.literal_at[start + k] = 1'b1;
      trigger_after(capture, 20);
      wait_cycles(320);
      finish_capture(capture);
      trace.literal_at.delete();

      // A sustained excess is decimated, and compressible data returns to full rate
      configure(BASE_A, 32, 1'b1, 1'b1, 0);
      capture = new_capture("decimation in and out");
      set_traffic_phase("hit");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      latency_traffic();
      set_traffic_phase("literal");
      wait_cycles(700);
      ramp_traffic();
      wait_cycles(2500);
      stop_by_command(capture);
      finish_capture(capture);
      if (capture.lowest_ratio == 0)
        fail("a sustained four-literal stream was not decimated (block specification 6.4)");
      if (capture.record_count[KIND_RATIO] + capture.record_count[KIND_RESTART] == 0 ||
          capture.ratio_changes < 2)
        fail("the keep ratio did not return to 1 after the excess ended");
    endtask

    // ========================================================================
    // pause_stall
    // ========================================================================

    task run_pause_stall();
      tce_capture capture;

      // Stall, random ready and a stalled end, with decimation off
      configure(BASE_A, 32, 1'b0, 1'b1, 2600);
      capture = new_capture("stalls");
      set_traffic_phase("mixed");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      wait_cycles(300);
      axi.w_hold = 1'b1;
      #800.0;
      axi.w_hold = 1'b0;
      wait_cycles(300);
      axi.aw_ready_percent = 70;
      axi.w_ready_percent  = 50;
      wait_cycles(1200);
      axi.aw_ready_percent = 100;
      axi.w_ready_percent  = 100;
      wait_until_time(capture.trigger_time + 2600 - 250);
      axi.w_hold = 1'b1;
      wait_until_time(capture.trigger_time + 2600);
      repeat (500) @(negedge vif.clk_noc);
      axi.w_hold = 1'b0;
      finish_capture(capture);
      if (capture.record_count[KIND_PAUSE] == 0)
        fail("no pause record while the write port was stalled (block specification 6.5)");

      // History drain of 265-bit groups with the write port stalled
      configure(BASE_A, 32, 1'b0, 1'b1, 5);
      capture = new_capture("stalled history drain");
      capture.history_expected = 128;
      set_traffic_phase("literal");
      arm_and_wait(capture);
      wait_cycles(300);
      trigger_after(capture, 4);
      wait_until_time(capture.trigger_time + 5);
      axi.w_hold = 1'b1;
      repeat (200) @(negedge vif.clk_noc);
      axi.w_hold = 1'b0;
      finish_capture(capture);
      check_noc_status();
    endtask

    // ========================================================================
    // axi_errors
    // ========================================================================

    task run_axi_errors();
      tce_capture capture;
      bit [63:0]  value;

      axi.aw_ready_percent = 60;
      axi.w_ready_percent  = 60;
      axi.b_delay_low      = 20;
      axi.b_delay_high     = 90;
      axi.error_period     = 3;
      configure(BASE_B, 16, 1'b1, 1'b1, 0);
      capture = new_capture("error responses and random ready");
      set_traffic_phase("mixed");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      wait_cycles(2500);
      stop_by_command(capture);
      finish_capture(capture);
      check_noc_status();

      // Counters and the sticky flag clear only with rst_noc_n
      axi.error_period = 0;
      reset_noc(NOC_RESET_NS);
      wait_out_of_reset();
      repeat (20) @(negedge vif.clk_ring);
      expect_register(REG_NOC_STATUS, 64'd0, "after rst_noc_n");
      read_ok(REG_RESET_STATUS, value);
      if (value != 64'd2)
        fail($sformatf("RESET_STATUS reads %h after rst_noc_n alone", value));
    endtask

    // ========================================================================
    // segments
    // ========================================================================

    // Light traffic lets the FIFO drain and the ratio return to 1. Four-literal
    // groups with the write port held then pass the backlog threshold while
    // the FIFO holds 32 to 96 words, so the ratio steps to 1/2 and no further.
    // A step taken on the FIFO fill instead goes on to 1/4 whenever the port
    // cannot drain in 16 cycles the words still in flight.
    task half_ratio_episode(tce_capture capture);
      longint start;

      trace.traffic.set_all(DATA_IDLE, 0);
      trace.traffic.mode[0] = DATA_RAMP;
      trace.traffic.mode[1] = DATA_COUNTER;
      trace.traffic.valid_percent[0] = 100;
      trace.traffic.valid_percent[1] = 75;
      wait_cycles(400);

      start = trc_now() + 2;
      for (int k = 0; k < 45; k++)
        trace.literal_at[start + k] = 1'b1;
      axi.aw_hold = 1'b1;
      axi.w_hold  = 1'b1;
      wait_cycles(45);
      ramp_traffic();
      wait_cycles(20);
      axi.credit  = 0.0;
      axi.aw_hold = 1'b0;
      axi.w_hold  = 1'b0;

      for (int k = 0; k < 3; k++) begin
        wait_cycles(500);
        capture.check(1'b0);
      end
      trace.literal_at.delete();
    endtask

    // Words a kept group has taken in the stream so far, with its records
    function real group_words(tce_capture capture);
      return real'(capture.group_position[capture.group_position.size() - 1] -
                   capture.group_position[0]) /
             real'(capture.group_position.size() - 1) / real'(WORD_BITS);
    endfunction

    task run_segments();
      tce_capture capture;
      real        rates [3];
      realtime    give_up;

      // Write port at each ratio, as a share of the stream at full rate
      rates = '{0.0, 0.45, 0.40};
      configure(BASE_A, 64, 1'b1, 1'b1, 0);
      capture = new_capture("segments at three ratios");
      ramp_traffic();
      arm_and_wait(capture);
      trigger_after(capture, 4);

      // The port is throttled against the stream measured at full rate, in
      // words per clk_trc cycle, so that each setting holds at every clock
      // period. Just under half the stream lets the FIFO fill slowly at 1/2,
      // and between a quarter and half holds 1/4.
      for (int ratio = 0; ratio < 3; ratio++) begin
        if (ratio == 1)
          foreach (rates[i])
            rates[i] = rates[i] * group_words(capture) / vif.trc_period_ns;
        axi.credit_rate = rates[ratio];
        give_up = $realtime + 30000.0;
        while (capture.boundaries[ratio] < 3 && $realtime < give_up) begin
          if (ratio == 1) begin
            half_ratio_episode(capture);
          end else begin
            wait_cycles(500);
            capture.check(1'b0);
          end
        end
      end
      axi.credit_rate = 0.0;
      stop_by_command(capture);
      finish_capture(capture);
      for (int ratio = 0; ratio < 3; ratio++)
        if (capture.boundaries[ratio] < 3)
          fail($sformatf("only %0d segment restarts at keep ratio %0d, the run needs 3",
                         capture.boundaries[ratio], ratio));
      $display("  segment restarts at ratios 1, 1/2, 1/4: %0d %0d %0d", capture.boundaries[0],
               capture.boundaries[1], capture.boundaries[2]);
    endtask

    // ========================================================================
    // capture_history
    // ========================================================================

    // The arm reaches ARMED through synchronizers between the ring, trc and
    // noc clocks, so its latency in clk_trc cycles depends on where the edges
    // of the three clocks fall. Unless clk_trc and clk_noc divide the ring
    // period, that changes from frame to frame by several cycles. The arm is
    // therefore sent in a ring cycle in which its last byte meets clk_trc and
    // clk_noc at the phases of the calibrating arm, found within 200 ring
    // cycles.
    task align_to_calibrated_arm();
      real access_ns;
      real trc_error;
      real noc_error;
      real error;
      real best_error;
      int  best_wait;

      @(negedge vif.clk_ring);
      best_error = 1.0e9;
      best_wait  = 0;
      for (int k = 0; k < 200; k++) begin
        // Posted now, the frame starts at the next falling edge of clk_ring and
        // its byte 10 goes out ten ring cycles later.
        access_ns = $realtime + real'(k + 11) * vif.ring_period_ns;
        trc_error = clock_phase(access_ns, vif.trc_rise_ns, vif.trc_period_ns) - calibrated_trc_phase;
        noc_error = clock_phase(access_ns, vif.noc_rise_ns, vif.noc_period_ns) - calibrated_noc_phase;
        trc_error = (trc_error < 0.0) ? -trc_error : trc_error;
        noc_error = (noc_error < 0.0) ? -noc_error : noc_error;
        trc_error = (trc_error < vif.trc_period_ns - trc_error) ? trc_error : vif.trc_period_ns - trc_error;
        noc_error = (noc_error < vif.noc_period_ns - noc_error) ? noc_error : vif.noc_period_ns - noc_error;
        error = trc_error + noc_error;
        if (error < best_error - 0.0005) begin
          best_error = error;
          best_wait  = k;
        end
        if (best_error < 0.001)
          break;
      end
      if (best_error >= 0.001)
        note($sformatf("no ring cycle sends the arm at the calibrated clock phases, the nearest is %0.3f ns off",
                       best_error));
      repeat (best_wait) @(negedge vif.clk_ring);
      #1.0;
    endtask

    // Trigger pulse a number of cycles after the engine becomes ARMED. The
    // latency from the arm frame to ARMED is measured on a capture in the same
    // state, after another complete capture, because the paired clear takes
    // longer then than right after a reset.
    task history_capture(string label, int cycles);
      tce_capture capture;
      bit [63:0]  status;
      int         tag;
      capture = new_capture(label);
      align_to_calibrated_arm();
      post_arm(capture, tag);
      capture.trigger_time = capture.armed_after + arm_latency + cycles;
      capture.history_expected = (cycles < HISTORY_ENTRIES) ? cycles : HISTORY_ENTRIES;
      trace.trigger_at = capture.trigger_time;
      collect_ok(tag, "arm");
      wait_until_time(capture.trigger_time + 1);
      repeat (20) @(negedge vif.clk_ring);
      read_status(status);
      if (state_of(status) == STATE_ARMED) begin
        fail($sformatf("%s: still ARMED after the trigger at %0d; arm to ARMED took longer than %0d cycles",
                       capture.name(), capture.trigger_time, arm_latency));
        command(COMMAND_STOP);
        return;
      end
      finish_capture(capture);
    endtask

    task calibrate_arm();
      tce_capture capture;
      capture = new_capture("trigger held through the arm");
      capture.history_expected = 0;
      start_held_capture(capture);
      finish_capture(capture);
      arm_latency = capture.seen_trigger_time - capture.seen_history - capture.armed_after;
      calibrated_trc_phase = arm_trc_phase;
      calibrated_noc_phase = arm_noc_phase;
      note($sformatf("arm frame to ARMED: %0d cycles", arm_latency));
    endtask

    // An arm and a stop in ARMED, which writes nothing
    task armed_and_stopped();
      tce_capture capture;
      bit [63:0]  status;
      capture = new_capture("armed and stopped");
      arm_and_wait(capture);
      wait_cycles(200);
      read_status(status);
      if (status[17:10] != 8'd128)
        fail($sformatf("STATUS fill count %0d after 200 armed cycles", status[17:10]));
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 2000.0, status);
      repeat (400) @(negedge vif.clk_noc);
      if (capture.stream.words.size() != 0)
        fail("a stop in ARMED wrote data");
    endtask

    task run_capture_history();
      tce_capture capture;
      int         offsets [6];

      offsets = '{0, 1, 40, 127, 128, 300};
      configure(BASE_A, 8, 1'b0, 1'b1, 50);
      trace.traffic.set_all(DATA_MIXED, 50);
      calibrate_arm();
      calibrate_arm();
      foreach (offsets[i])
        history_capture($sformatf("trigger %0d cycles after arm", offsets[i]), offsets[i]);

      // Re-arm after a stop in ARMED, calibrated after the same sequence
      armed_and_stopped();
      calibrate_arm();
      armed_and_stopped();
      history_capture("trigger 40 cycles after a re-arm", 40);

      // After rst_trc_n, with the rings still holding earlier samples
      for (int i = 0; i < 2; i++) begin
        reset_trc(TRC_RESET_NS);
        wait_out_of_reset();
        configure(BASE_A, 8, 1'b0, 1'b1, 50);
        if (i == 0)
          calibrate_arm();
        else
          history_capture("trigger 40 cycles after rst_trc_n", 40);
      end

      // Trigger by command
      capture = new_capture("trigger command");
      arm_and_wait(capture);
      wait_cycles(60);
      command(COMMAND_TRIGGER);
      finish_capture(capture);
    endtask

    // ========================================================================
    // page_ring
    // ========================================================================

    task ring_capture(string label, int pages, int segments, bit read_index);
      tce_capture capture;
      int         tags [$];
      int         pages_read [$];
      bit [63:0]  earlier [int];
      bit [87:0]  reply;
      bit         lost;
      bit         match;
      bit [63:0]  value;
      int         page;

      configure(BASE_A, pages, 1'b0, 1'b1, 0);
      capture = new_capture(label);
      foreach (known_entry[k])
        earlier[k] = known_entry[k];
      start_held_capture(capture);
      while (capture.stream.words.size() < (segments - 1) * SEGMENT_WORDS + 40) begin
        wait_cycles(300);
        if (read_index) begin
          page = random.below(pages);
          pages_read.push_back(page);
          tags.push_back(ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_INDEX + 16'(page), '0)));
        end
      end
      stop_by_command(capture);
      finish_capture(capture);

      // A read of the page being written returns that page's entry from this
      // or an earlier lap, or what the page held before the capture.
      foreach (tags[i]) begin
        collect(tags[i], reply, lost);
        if (lost || frame_error(reply)) begin
          fail($sformatf("INDEX[%0d] read during the capture failed", pages_read[i]));
          continue;
        end
        value = frame_data(reply);
        match = earlier.exists(pages_read[i]) && earlier[pages_read[i]] == value;
        for (int s = pages_read[i]; s < capture.segment_count(); s += pages)
          if (capture.expected_entry(s) == value)
            match = 1'b1;
        if (!match)
          fail($sformatf("INDEX[%0d] read during %s gives %h, no lap wrote that", pages_read[i],
                         capture.name(), value));
      end
      if (capture.segment_count() < segments)
        fail($sformatf("%s has %0d segments, the run needs %0d", capture.name(),
                       capture.segment_count(), segments));
    endtask

    // Reads of INDEX[0] whose access reaches trc from a few cycles before to
    // a few cycles after the capture's first restart record writes entry 0.
    // Each read returns the entry as it was or as written, never another
    // page, and once the new entry has been returned every later read
    // returns it too.
    task index_read_at_write();
      tce_capture capture;
      bit [63:0]  old_entry;
      bit [63:0]  value;
      bit [87:0]  reply;
      bit         lost;
      bit         seen_new;
      bit         seen_old;
      int         tag;

      configure(BASE_A, 16, 1'b0, 1'b1, 30);
      read_ok(REG_INDEX, old_entry);
      seen_new = 1'b0;
      seen_old = 1'b0;
      for (int offset = INDEX_SWEEP; offset >= -INDEX_SWEEP; offset--) begin
        capture = new_capture($sformatf("index read with the trigger %0d cycles from the calibrated point", offset));
        arm_and_wait(capture);
        tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_INDEX, '0));
        while (!ring.access_trc.exists(tag))
          @(negedge vif.clk_trc);
        capture.trigger_time = ring.access_trc[tag] + INDEX_READ_LEAD + offset;
        trace.trigger_at = capture.trigger_time;
        collect(tag, reply, lost);
        finish_capture(capture);
        value = frame_data(reply);
        if (lost || frame_error(reply))
          fail($sformatf("%s: the read failed", capture.name()));
        else if (value == capture.expected_entry(0))
          seen_new = 1'b1;
        else if (value != old_entry)
          fail($sformatf("%s: INDEX[0] reads %h, the entry was %h and is written as %h", capture.name(),
                         value, old_entry, capture.expected_entry(0)));
        else if (seen_new)
          fail($sformatf("%s: INDEX[0] reads the old entry after an earlier read returned the new one",
                         capture.name()));
        else
          seen_old = 1'b1;
        old_entry = capture.expected_entry(0);
      end
      if (!seen_old || !seen_new)
        fail("the index reads do not straddle the entry write");
    endtask

    task run_page_ring();
      trace.traffic.literal_percent = 60;
      set_traffic_phase("mixed");
      ring_capture("16 pages", 16, 12, 1'b0);
      ring_capture("4 pages after 16", 4, 9, 1'b1);
      ring_capture("3 pages", 3, 7, 1'b1);
      ring_capture("5 pages", 5, 11, 1'b1);
      index_read_at_write();
    endtask

    // ========================================================================
    // stop_padding
    // ========================================================================

    // With fixed ramps and a full history, the end record starts at bit
    // 5061 + 37 (N - 1) for a stop count N, while no segment starts.
    task padded_capture(string label, longint stop_count, int expected_words);
      tce_capture capture;
      configure(BASE_C, 8, 1'b0, 1'b1, stop_count);
      capture = new_capture(label);
      capture.history_expected = 128;
      arm_and_wait(capture);
      wait_cycles(150);
      trigger_after(capture, 4);
      wait_until_time(capture.trigger_time + stop_count);
      finish_capture(capture);
      if (expected_words > 0 && (capture.content_bits + 255) / 256 != expected_words)
        note($sformatf("%s ends in word %0d, %0d planned", capture.name(),
                       (capture.content_bits + 255) / 256 - 1, expected_words - 1));
      $display("  %s: content %0d bits, %0d restarts in the history, end at bit %0d", capture.name(),
               capture.content_bits, capture.history_segments, capture.content_bits - 64);
    endtask

    task run_stop_padding();
      tce_capture capture;

      // Stops at 16k+1 and 16k+15 words, back to back
      fixed_ramp_traffic();
      padded_capture("33 words", 87, 33);
      padded_capture("47 words", 184, 47);

      // The last groups of the history cross into a new segment
      for (int n = 749; n <= 758; n++)
        padded_capture($sformatf("end at bit %0d", 5061 + 37 * (n - 1)), n, 0);

      // End and padding with the write port stalled and the FIFO near full,
      // then an arm while the writer still sends that capture's words
      configure(BASE_C, 8, 1'b0, 1'b1, 700);
      capture = new_capture("stalled end");
      set_traffic_phase("mixed");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      wait_until_time(capture.trigger_time + 400);
      axi.w_hold = 1'b1;
      wait_until_time(capture.trigger_time + 700);
      repeat (500) @(negedge vif.clk_noc);
      axi.w_ready_percent = 5;
      axi.w_hold = 1'b0;
      arm_behind(capture, "armed while words wait");
    endtask

    // Arms at once when the capture reaches IDLE, while its words are still
    // in the FIFO. The engine must stay in CLEARING until the writer has sent
    // them, and the new capture then starts at page 0.
    task arm_behind(tce_capture old, string label);
      tce_capture capture;
      bit [63:0]  status;
      int         segments;
      int         tag;

      wait_state(STATE_IDLE, 200000.0, status);
      segments = int'(status[33:18]);
      capture = new_capture(label);
      axi.next_owner      = capture.number;
      axi.handover_bursts = segments * SEGMENT_WORDS / 16;
      tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      capture.armed_after = ring.access_trc[tag];
      collect_ok(tag, "arm behind a capture");
      read_status(status);
      if (old.stream.words.size() >= segments * SEGMENT_WORDS)
        note("the FIFO was empty before the arm behind the capture");
      else if (state_of(status) != STATE_CLEARING)
        fail($sformatf("STATUS %h: an arm with words still in the FIFO must wait in CLEARING", status));
      axi.w_ready_percent = 100;
      complete_capture(old, segments);
      wait_state(STATE_ARMED, 20000.0, status);
      trigger_after(capture, 4);
      wait_until_time(capture.trigger_time + capture.stop_count);
      finish_capture(capture);
    endtask

    // ========================================================================
    // register_ring
    // ========================================================================

    task expect_frame(bit [87:0] frame, bit [87:0] wanted, string what);
      bit [87:0] reply;
      bit        lost;
      access(frame, reply, lost);
      if (lost || reply != wanted)
        fail($sformatf("%s: sent %s, got %s, expected %s", what, frame_text(frame),
                       lost ? "nothing" : frame_text(reply), frame_text(wanted)));
    endtask

    task expect_fail(bit [15:0] address);
      bit [63:0] value;
      bit        error;
      ring_read(address, value, error);
      if (!error)
        fail($sformatf("read of unmapped address %04h does not fail", address));
      ring_write(address, 64'h0123_4567_89ab_cdef, error);
      if (!error)
        fail($sformatf("write of unmapped address %04h does not fail", address));
    endtask

    task run_register_ring();
      tce_capture capture;
      bit [63:0]  value;
      bit [63:0]  pattern;
      bit [63:0]  kept;
      bit [63:0]  status;
      bit         error;
      bit [87:0]  frame;
      bit [87:0]  reply;
      bit         lost;
      int         tags [8];
      bit [87:0]  frames [8];
      bit [15:0]  unmapped [10];
      bit [15:0]  read_only [5];

      // Reset values
      expect_register(REG_COMMAND, 64'd0, "reset");
      expect_register(REG_CAPTURE_CONFIG, 64'd0, "reset");
      expect_register(REG_BUFFER_CONFIG, 64'd0, "reset");
      expect_register(REG_TEST_CONTROL, 64'd0, "reset");
      expect_register(REG_STATUS, 64'd0, "reset");
      expect_register(REG_TRIGGER_TIME, 64'd0, "reset");
      expect_register(REG_NOC_STATUS, 64'd0, "reset");

      // Read-write registers hold their fields only
      write_ok(REG_CAPTURE_CONFIG, '1);
      expect_register(REG_CAPTURE_CONFIG, 64'h0000_0003_ffff_ffff, "all ones");
      write_ok(REG_BUFFER_CONFIG, '1);
      expect_register(REG_BUFFER_CONFIG, 64'h0000_ffff_ffff_f000, "all ones");
      write_ok(REG_TEST_CONTROL, '1);
      expect_register(REG_TEST_CONTROL, 64'd3, "all ones");
      for (int i = 0; i < 4; i++) begin
        kept = random.next();
        write_ok(REG_CAPTURE_CONFIG, kept);
        expect_register(REG_CAPTURE_CONFIG, kept & 64'h0000_0003_ffff_ffff, "pattern");
        pattern = random.next();
        write_ok(REG_BUFFER_CONFIG, pattern);
        expect_register(REG_BUFFER_CONFIG, pattern & 64'h0000_ffff_ffff_f000, "pattern");
        pattern = random.next();
        write_ok(REG_TEST_CONTROL, pattern);
        expect_register(REG_TEST_CONTROL, pattern & 64'd3, "pattern");
      end
      write_ok(REG_TEST_CONTROL, 64'd0);

      // Writes to read-only registers are ignored and do not fail
      read_only = '{REG_ID, REG_STATUS, REG_TRIGGER_TIME, REG_NOC_STATUS, REG_INDEX + 16'd3};
      read_ok(REG_ID, value);
      foreach (read_only[i])
        write_ok(read_only[i], '1);
      expect_register(REG_ID, value, "after a write to ID");
      expect_register(REG_TRIGGER_TIME, 64'd0, "after a write to TRIGGER_TIME");
      expect_register(REG_COMMAND, 64'd0, "after writes");

      // Unmapped addresses fail
      unmapped = '{16'h0006, 16'h0007, 16'h000b, 16'h000f, 16'h0010, 16'h00ff, 16'h0200,
                   16'h0fff, 16'h8000, 16'hffff};
      foreach (unmapped[i])
        expect_fail(unmapped[i]);

      // Frames for other nodes, frames already served, and no operation
      for (int hop = 1; hop < 16; hop += 3) begin
        frame = make_frame(4'(hop), OP_READ, 1'b0, 1'b0, REG_ID, random.next());
        expect_frame(frame, make_frame(4'(hop - 1), OP_READ, 1'b0, 1'b0, REG_ID, frame_data(frame)),
                     "frame for a later node");
        frame = make_frame(4'(hop), OP_WRITE, 1'b1, 1'b0, REG_CAPTURE_CONFIG, random.next());
        expect_frame(frame, make_frame(4'(hop - 1), OP_WRITE, 1'b1, 1'b0, REG_CAPTURE_CONFIG,
                                       frame_data(frame)), "write for a later node");
      end
      frame = make_frame(4'd0, OP_WRITE, 1'b0, 1'b1, REG_CAPTURE_CONFIG, random.next());
      expect_frame(frame, frame, "served frame");
      frame = make_frame(4'd0, OP_READ, 1'b1, 1'b1, REG_ID, random.next());
      expect_frame(frame, frame, "served frame with error");
      frame = make_frame(4'd0, OP_NONE, 1'b0, 1'b0, REG_ID, random.next());
      expect_frame(frame, frame, "frame with no operation");
      frame = make_frame(4'd0, 2'd3, 1'b0, 1'b0, REG_ID, random.next());
      expect_frame(frame, frame, "frame with operation 3");
      frame = make_frame(4'd2, OP_NONE, 1'b0, 1'b0, REG_ID, random.next());
      expect_frame(frame, make_frame(4'd1, OP_NONE, 1'b0, 1'b0, REG_ID, frame_data(frame)),
                   "no operation for a later node");
      expect_register(REG_CAPTURE_CONFIG, kept & 64'h0000_0003_ffff_ffff,
                      "after frames that must not write");

      // Back-to-back frames
      frames[0] = make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_ID, '0);
      frames[1] = make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_TEST_CONTROL, 64'd1);
      frames[2] = make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_TEST_CONTROL, '0);
      frames[3] = make_frame(4'd2, OP_READ, 1'b0, 1'b0, REG_STATUS, 64'd5);
      frames[4] = make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_STATUS, '0);
      frames[5] = make_frame(4'd0, OP_READ, 1'b0, 1'b0, 16'h0006, '0);
      frames[6] = make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_TEST_CONTROL, 64'd2);
      frames[7] = make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_TEST_CONTROL, '0);
      foreach (frames[i])
        tags[i] = ring.post(frames[i]);
      foreach (frames[i]) begin
        collect(tags[i], reply, lost);
        if (lost) begin
          fail($sformatf("back-to-back frame %0d lost", i));
          continue;
        end
        if (i > 0 && ring.start_edge[tags[i]] != ring.start_edge[tags[i - 1]] + 11)
          fail("back-to-back frames were not sent without a gap");
        case (i)
          0: if (frame_data(reply) != value || frame_error(reply))
               fail("back-to-back read of ID");
          2: if (frame_data(reply) != 64'd1 || frame_error(reply))
               fail("back-to-back read of TEST_CONTROL");
          3: if (reply != make_frame(4'd1, OP_READ, 1'b0, 1'b0, REG_STATUS, 64'd5))
               fail("back-to-back frame for a later node");
          4: if (frame_error(reply))
               fail("back-to-back read of STATUS");
          5: if (!frame_error(reply) || frame_data(reply) != '0)
               fail("back-to-back read of an unmapped address");
          7: if (frame_data(reply) != 64'd2 || frame_error(reply))
               fail("back-to-back read of TEST_CONTROL");
          default: if (frame_error(reply))
                     fail($sformatf("back-to-back frame %0d failed", i));
        endcase
      end
      write_ok(REG_TEST_CONTROL, 64'd0);

      // Loaded flags and refused arms
      write_ok(REG_CAPTURE_CONFIG, capture_config(1'b0, 1'b1, 100));
      read_status(status);
      write_ok(REG_BUFFER_CONFIG, buffer_config(BASE_B, 1));
      repeat (4) @(negedge vif.clk_ring);
      read_status(status);
      if (!status[5] || !status[6])
        fail($sformatf("STATUS %h: both copies loaded and the noc side ready are expected", status));
      read_ok(REG_NOC_STATUS, value);
      if (!value[34] || value[33])
        fail($sformatf("NOC_STATUS %h: BUFFER_CONFIG loaded and not clearing expected", value));
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[4])
        fail($sformatf("STATUS %h: arm with one page must be refused", status));
      clear_flags();
      read_status(status);
      if (status[4:3] != 2'b00)
        fail($sformatf("STATUS %h: sticky flags not cleared", status));

      // Commands that the state table ignores
      command(COMMAND_TRIGGER);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[3])
        fail($sformatf("STATUS %h: trigger in IDLE must be ignored and flagged", status));
      clear_flags();
      command(COMMAND_STOP);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[3])
        fail($sformatf("STATUS %h: stop in IDLE must be ignored and flagged", status));
      clear_flags();
      configure(BASE_B, 4, 1'b0, 1'b1, 100);
      command(COMMAND_ARM | COMMAND_TRIGGER);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[3])
        fail($sformatf("STATUS %h: a command with arm and trigger must be ignored", status));
      clear_flags();
      trace.trigger_at = trc_now() + 3;
      wait_cycles(10);
      read_status(status);
      if (status[4:3] != 2'b00 || state_of(status) != STATE_IDLE)
        fail($sformatf("STATUS %h: the trigger pin in IDLE is ignored silently", status));

      // Arm, stop in ARMED, arm again, and a capture driven by commands
      set_traffic_phase("mixed");
      capture = new_capture("stopped while armed");
      arm_and_wait(capture);
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_ARMED || !status[3])
        fail($sformatf("STATUS %h: arm in ARMED must be ignored and flagged", status));
      clear_flags();
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 2000.0, status);
      repeat (400) @(negedge vif.clk_noc);
      if (capture.stream.words.size() != 0)
        fail("a stop in ARMED wrote data");
      configure(BASE_B, 4, 1'b0, 1'b1, 0);
      capture = new_capture("command trigger and stop");
      arm_and_wait(capture);
      command(COMMAND_TRIGGER);
      read_status(status);
      if (state_of(status) != STATE_TRIGGERED)
        fail($sformatf("STATUS %h: trigger command in ARMED", status));
      command(COMMAND_TRIGGER);
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_TRIGGERED || !status[3])
        fail($sformatf("STATUS %h: trigger and arm in TRIGGERED must be ignored", status));
      clear_flags();

      // Configuration written now must wait for the next arm
      configure(BASE_C, 8, 1'b1, 1'b1, 5);
      wait_cycles(900);
      stop_by_command(capture);
      finish_capture(capture);
      capture = new_capture("configuration written during the last capture");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      finish_capture(capture);

      // rst_ring_n alone with the handshake toggles at either parity. The
      // copies in trc and noc must survive and serve the next capture.
      for (int parity = 0; parity < 2; parity++) begin
        bit [39:0] base;
        int        tag;
        base = parity ? BASE_C : BASE_A;
        if (parity)
          read_status(status);
        configure(base, 4, 1'b0, 1'b1, 200);
        tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_STATUS, '0));
        while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + 4)
          @(negedge vif.clk_ring);
        reset_ring(RING_RESET_NS);
        collect(tag, reply, lost);
        if (!lost)
          fail("a frame cut by rst_ring_n came back");
        expect_register(REG_CAPTURE_CONFIG, 64'd0, "after rst_ring_n");
        expect_register(REG_BUFFER_CONFIG, 64'd0, "after rst_ring_n");
        expect_register(REG_RESET_STATUS, 64'd0, "after rst_ring_n");
        read_status(status);
        if (!status[5] || !status[6])
          fail($sformatf("STATUS %h: the trc and noc copies must survive rst_ring_n", status));
        capture = new_capture($sformatf("copies after rst_ring_n, parity %0d", parity));
        arm_and_wait(capture);
        trigger_after(capture, 4);
        finish_capture(capture);
      end
    endtask

    // ========================================================================
    // reset_each
    // ========================================================================

    task running_capture(string label, bit [39:0] base);
      tce_capture capture;
      configure(base, 8, 1'b1, 1'b1, 0);
      capture = new_capture(label);
      set_traffic_phase("mixed");
      start_held_capture(capture);
    endtask

    task run_reset_each();
      tce_capture old;
      tce_capture capture;
      bit [63:0]  status;
      bit [63:0]  value;
      bit [87:0]  reply;
      bit         lost;
      int         tag;

      // rst_trc_n alone, with a ring access to trc across it
      running_capture("cut by rst_trc_n", BASE_A);
      old = captures[capture_number - 1];
      wait_cycles(700);
      tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_STATUS, '0));
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_ring);
      reset_trc(TRC_RESET_NS);
      collect(tag, reply, lost);
      if (lost || !frame_error(reply) || frame_data(reply) != '0)
        fail($sformatf("read of STATUS across rst_trc_n: %s, must fail with zero data",
                       lost ? "lost" : frame_text(reply)));
      repeat (4) @(negedge vif.clk_ring);
      read_status(status);
      if (state_of(status) != STATE_IDLE || status[5])
        fail($sformatf("STATUS %h after rst_trc_n: IDLE with the copies unloaded expected", status));
      expect_register(REG_RESET_STATUS, 64'd1, "after rst_trc_n");
      write_ok(REG_RESET_STATUS, 64'd1);
      expect_register(REG_RESET_STATUS, 64'd0, "after clearing");
      check_aborted(old, 1'b1);
      configure(BASE_A, 8, 1'b1, 1'b1, 400);
      capture = new_capture("first after rst_trc_n");
      set_traffic_phase("mixed");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      finish_capture(capture);

      // rst_noc_n alone, with a ring access to noc across it and the slave
      // checking the AXI outputs
      running_capture("cut by rst_noc_n", BASE_B);
      old = captures[capture_number - 1];
      wait_cycles(900);
      tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_NOC_STATUS, '0));
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_ring);
      reset_noc(NOC_RESET_NS);
      collect(tag, reply, lost);
      if (lost || !frame_error(reply) || frame_data(reply) != '0)
        fail($sformatf("read of NOC_STATUS across rst_noc_n: %s, must fail with zero data",
                       lost ? "lost" : frame_text(reply)));
      wait_out_of_reset();
      wait_state(STATE_IDLE, 5000.0, status);
      expect_register(REG_RESET_STATUS, 64'd2, "after rst_noc_n");
      write_ok(REG_RESET_STATUS, 64'd3);
      expect_register(REG_NOC_STATUS, 64'd0, "after rst_noc_n");
      check_aborted(old, 1'b0);
      capture = new_capture("arm before BUFFER_CONFIG is loaded again");
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[4] || status[6])
        fail($sformatf("STATUS %h: arm must be refused until the noc copy is loaded", status));
      clear_flags();
      configure(BASE_B, 8, 1'b1, 1'b1, 600);
      capture = new_capture("first after rst_noc_n");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      finish_capture(capture);

      // Accesses that start while their domain is already in reset
      reset_before_access(REG_STATUS, 0);
      reset_before_access(REG_NOC_STATUS, 1);
      configure(BASE_B, 8, 1'b1, 1'b1, 600);

      // rst_noc_n while the engine is in CLEARING, which lasts over 30 cycles
      // from the arm frame, returns it to IDLE. An arm refused instead
      // would set its flag.
      capture = new_capture("arm cut by rst_noc_n");
      post_arm(capture, tag);
      fork
        begin
          repeat (18) @(negedge vif.clk_trc);
          reset_noc(NOC_RESET_NS);
        end
      join_none
      collect_ok(tag, "arm before rst_noc_n");
      wait_out_of_reset();
      wait_noc_clear();
      read_status(status);
      if (state_of(status) != STATE_IDLE || status[4:3] != 2'b00)
        fail($sformatf("STATUS %h: rst_noc_n during CLEARING must return the engine to IDLE", status));
      repeat (400) @(negedge vif.clk_noc);
      if (capture.stream.words.size() != 0)
        fail("an arm cut by rst_noc_n wrote data");
      write_ok(REG_RESET_STATUS, 64'd3);
      clear_flags();
      configure(BASE_B, 8, 1'b1, 1'b1, 600);
      capture = new_capture("first after rst_noc_n in CLEARING");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      finish_capture(capture);

      // rst_ring_n alone in mid-frame, then a frame at the fourth edge
      running_capture("across rst_ring_n", BASE_C);
      capture = captures[capture_number - 1];
      wait_cycles(300);
      tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_STATUS, '0));
      while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + 6)
        @(negedge vif.clk_ring);
      fork
        reset_ring(RING_RESET_NS);
      join_none
      @(negedge vif.rst_ring_n);
      begin
        int first;
        longint release_edge;
        first = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_ID, '0));
        @(posedge vif.rst_ring_n);
        release_edge = ring.edge_count;
        collect(first, reply, lost);
        if (lost || frame_error(reply) || frame_data(reply)[63:32] != 32'h54434531)
          fail($sformatf("frame at the first edge after rst_ring_n: %s", lost ? "lost" : frame_text(reply)));
        if (ring.start_edge[first] != release_edge + 4)
          fail("the first frame after rst_ring_n did not start at the fourth edge");
      end
      collect(tag, reply, lost);
      if (!lost)
        fail("a frame cut by rst_ring_n came back");
      expect_register(REG_RESET_STATUS, 64'd0, "after rst_ring_n");
      expect_register(REG_CAPTURE_CONFIG, 64'd0, "after rst_ring_n");
      read_status(status);
      if (state_of(status) != STATE_TRIGGERED)
        fail($sformatf("STATUS %h: the capture must go on across rst_ring_n", status));
      wait_cycles(400);
      stop_by_command(capture);
      finish_capture(capture);

      // rst_trc_n in each beat of a stalled burst, then an immediate arm
      running_capture("stalled burst 0", BASE_A);
      for (int beat = 0; beat < 16; beat++) begin
        old = captures[capture_number - 1];
        stall_and_reset_trc(old, beat, 60 + 62 * beat, TRC_RESET_NS);
      end
      capture = captures[capture_number - 1];
      wait_cycles(300);
      stop_by_command(capture);
      finish_capture(capture);
    endtask

    // A read whose access starts about 30 ns after the reset pin falls, when
    // the ring already sees the domain in reset
    task reset_before_access(bit [15:0] address, int kind);
      bit [87:0] reply;
      bit        lost;
      int        tag;
      tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, address, '0));
      while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + 7)
        @(negedge vif.clk_ring);
      if (kind == 0)
        reset_trc(TRC_RESET_NS);
      else
        reset_noc(NOC_RESET_NS);
      collect(tag, reply, lost);
      if (lost || !frame_error(reply) || frame_data(reply) != '0)
        fail($sformatf("read of %04h that starts in reset: %s, must fail with zero data", address,
                       lost ? "lost" : frame_text(reply)));
      wait_out_of_reset();
      wait_noc_clear();
      write_ok(REG_RESET_STATUS, 64'd3);
    endtask

    // Holds wready before the given beat of the capture's next burst, resets
    // trc, arms at once, and releases wready after the stall. The arm is
    // refused while the noc side clears, and the next capture starts cleanly.
    task stall_and_reset_trc(tce_capture old, int beat, int stall_cycles, real length_ns);
      tce_capture capture;
      bit [63:0]  status;
      bit [63:0]  value;
      int         tags [3];

      axi.hold_owner   = old.number;
      axi.hold_at_beat = beat;
      while (!axi.w_hold)
        @(negedge vif.clk_noc);
      reset_trc(length_ns);
      wait_out_of_reset();
      capture = new_capture($sformatf("after a stall at beat %0d", beat));
      axi.owner = capture.number;
      tags[0] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_CAPTURE_CONFIG,
                                       capture_config(1'b1, 1'b1, 0)));
      tags[1] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_BUFFER_CONFIG,
                                       buffer_config(config_base, config_pages)));
      tags[2] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
      collect_ok(tags[0], "CAPTURE_CONFIG after rst_trc_n");
      collect_ok(tags[1], "BUFFER_CONFIG after rst_trc_n");
      collect_ok(tags[2], "arm after rst_trc_n");
      read_status(status);
      read_ok(REG_NOC_STATUS, value);
      if (state_of(status) != STATE_IDLE || !status[4] || status[6] || !value[33])
        fail($sformatf("STATUS %h NOC_STATUS %h: with a burst stalled the noc side clears and the arm is refused",
                       status, value));
      repeat (stall_cycles) @(negedge vif.clk_noc);
      axi.w_hold = 1'b0;
      check_aborted(old, 1'b1);
      wait_noc_ready(20000.0);
      clear_flags();
      start_held_capture(capture);
      wait_cycles(200);
    endtask

    // ========================================================================
    // reset_min_length
    // ========================================================================

    task reset_in_burst(int kind, int offset);
      tce_capture old;
      int         first_burst;
      old = captures[capture_number - 1];
      first_burst = axi.burst_number;
      while (axi.burst_number <= first_burst)
        @(negedge vif.clk_noc);
      repeat (offset) @(negedge vif.clk_noc);
      if (kind == 0)
        reset_trc(TRC_RESET_NS);
      else
        reset_noc(NOC_RESET_NS);
      wait_out_of_reset();
      check_aborted(old, kind == 0);
      wait_noc_clear();
      running_capture($sformatf("after %s %0d cycles into a burst", kind == 0 ? "rst_trc_n" : "rst_noc_n",
                                offset), kind == 0 ? BASE_A : BASE_B);
    endtask

    // Waits until the noc side has finished its clear
    task wait_noc_clear();
      bit [63:0] value;
      realtime   give_up;
      give_up = $realtime + 20000.0;
      forever begin
        read_ok(REG_NOC_STATUS, value);
        if (!value[33])
          return;
        if ($realtime > give_up) begin
          fail("the noc side stays clearing");
          return;
        end
      end
    endtask

    task run_reset_min_length();
      tce_capture capture;
      bit [63:0]  status;
      bit [63:0]  value;
      bit [87:0]  reply;
      bit         lost;
      int         tag;
      int         failed_reads;

      // Each reset alone, at its minimum length, in each cycle of a burst
      running_capture("first", BASE_A);
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < 20; offset++)
          reset_in_burst(kind, offset);

      // All three together from random points of a capture
      for (int i = 0; i < 3; i++) begin
        capture = captures[capture_number - 1];
        wait_cycles(random.range(50, 900));
        fork
          begin
            #(random.range(1, 20) * 1.0);
            reset_trc(TRC_RESET_NS);
          end
          begin
            #(random.range(1, 20) * 1.0);
            reset_noc(NOC_RESET_NS);
          end
          begin
            #(random.range(1, 20) * 1.0);
            reset_ring(RING_RESET_NS);
          end
        join
        wait_out_of_reset();
        check_aborted(capture, 1'b0);
        read_ok(REG_RESET_STATUS, value);
        write_ok(REG_RESET_STATUS, 64'd3);
        wait_noc_clear();
        running_capture($sformatf("after all resets %0d", i), BASE_C);
      end

      // A stalled burst at the minimum length
      stall_and_reset_trc(captures[capture_number - 1], 8, 400, TRC_RESET_NS);
      capture = captures[capture_number - 1];
      wait_cycles(300);
      stop_by_command(capture);
      finish_capture(capture);

      // rst_ring_n in each ring cycle of a configuration write. The copies
      // keep the old or the new value, which are the same here.
      for (int offset = 0; offset < 24; offset++) begin
        tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_BUFFER_CONFIG,
                                     buffer_config(BASE_C, 8)));
        while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + offset - 1)
          @(negedge vif.clk_ring);
        reset_ring(RING_RESET_NS);
        collect(tag, reply, lost);
        repeat (2) @(negedge vif.clk_ring);
        read_status(status);
        read_ok(REG_NOC_STATUS, value);
        if (!status[5] || !status[6] || !value[34])
          fail($sformatf("STATUS %h NOC_STATUS %h after rst_ring_n in cycle %0d of a write", status,
                         value, offset));
      end
      write_ok(REG_CAPTURE_CONFIG, capture_config(1'b0, 1'b1, 300));
      config_stop = 300;
      config_decimation = 1'b0;
      config_base = BASE_C;
      config_pages = 8;
      reset_ring(RING_RESET_NS);
      wait_out_of_reset();
      capture = new_capture("copies after the rst_ring_n sweep");
      arm_and_wait(capture);
      trigger_after(capture, 4);
      finish_capture(capture);

      // rst_ring_n 0.2 ns after a rising edge, in each ring cycle of an arm.
      // An arm whose byte 10 was never driven is lost and must not act.
      for (int offset = 0; offset < 14; offset++) begin
        bit truncated;
        tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
        while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + offset - 1)
          @(negedge vif.clk_ring);
        @(posedge vif.clk_ring);
        #0.2;
        vif.rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        vif.rst_ring_n = 1'b1;
        truncated = !ring.access_trc.exists(tag);
        collect(tag, reply, lost);
        wait_out_of_reset();
        read_status(status);
        if (truncated && state_of(status) != STATE_IDLE) begin
          fail($sformatf("STATUS %h: an arm cut by rst_ring_n before its byte 10 was taken as a command",
                         status));
        end
        if (state_of(status) != STATE_IDLE) begin
          wait_state(STATE_ARMED, 20000.0, status);
          command(COMMAND_STOP);
          wait_state(STATE_IDLE, 2000.0, status);
        end
      end

      // rst_trc_n in each ring cycle of an index read
      failed_reads = 0;
      for (int offset = 0; offset < 24; offset++) begin
        tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_INDEX, '0));
        while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + offset - 1)
          @(negedge vif.clk_ring);
        reset_trc(TRC_RESET_NS);
        collect(tag, reply, lost);
        if (lost)
          fail("an index read across rst_trc_n was lost");
        else if (frame_error(reply))
          failed_reads++;
        else if (frame_data(reply) != known_entry[0])
          fail({$sformatf("INDEX[0] read across rst_trc_n in cycle %0d returns %h", offset,
                          frame_data(reply)),
                $sformatf(" without the error flag, the entry is %h (block specification 7.3)",
                          known_entry[0])});
        wait_out_of_reset();
      end
      note($sformatf("%0d of 24 index reads across rst_trc_n failed with the error flag", failed_reads));
      if (failed_reads == 0)
        fail("no index read across rst_trc_n failed");
    endtask

    // ========================================================================
    // test_modes
    // ========================================================================

    // Distance from a time to the nearest rising or falling edge of a clock
    function real edge_distance(real time_ns, real rise_ns, real period_ns);
      real phase;
      phase = clock_phase(time_ns, rise_ns, period_ns / 2.0);
      return (phase < period_ns / 2.0 - phase) ? phase : period_ns / 2.0 - phase;
    endfunction

    function real fast_edge_distance(real time_ns);
      real trc;
      real noc;
      trc = edge_distance(time_ns, vif.trc_rise_ns, vif.trc_period_ns);
      noc = edge_distance(time_ns, vif.noc_rise_ns, vif.noc_period_ns);
      return (trc < noc) ? trc : noc;
    endfunction

    // scan_mode and scan_en must not change at a clk_trc or clk_noc edge.
    // Where they did, the clock gate and the testbench's edge count took the
    // edge in either order. Waits for the first instant within the given time
    // that lies at least 0.1 ns from every edge of both clocks.
    task wait_clear_of_fast_edges(real within_ns);
      real delay;
      real best_delay;
      real best_distance;
      real distance;
      best_delay    = 0.0;
      best_distance = -1.0;
      for (delay = 0.0; delay <= within_ns; delay += 0.01) begin
        distance = fast_edge_distance($realtime + delay);
        if (distance > best_distance) begin
          best_delay    = delay;
          best_distance = distance;
        end
        if (distance >= 0.1)
          break;
      end
      #(best_delay);
    endtask

    // One capture window of the OCCs, entered from functional mode with the
    // engine idle and the trace and AXI ports quiet. scan_en stays low, so
    // that no edge shifts the chains of a netlist. The trc and noc trees stop
    // at the scan_mode switch and get only the OCC pulses until it switches
    // back. bvalid is held high meanwhile, so each noc pulse counts a response.
    // A frame for another node is inside the ring node across the window, and
    // E0 comes lead ring cycles after its first byte.
    task capture_window(int trc_pulses, int noc_pulses, int lead);
      realtime   give_up;
      bit [87:0] frame;
      bit [87:0] wanted;
      bit [87:0] reply;
      bit        lost;
      int        tag;

      give_up = $realtime + 20000.0;
      while ((axi.outstanding != 0 || axi.beats.size() != 0 || ring.requests.size() != 0 ||
              ring.flights.size() != 0) && $realtime < give_up)
        @(negedge vif.clk_noc);

      // Frame in the node, its last byte taken before E0
      frame  = make_frame(4'd3, OP_READ, 1'b0, 1'b0, REG_ID, random.next());
      wanted = make_frame(4'd2, OP_READ, 1'b0, 1'b0, REG_ID, frame_data(frame));
      tag    = ring.post(frame);
      while (!ring.start_edge.exists(tag) || ring.edge_count < ring.start_edge[tag] + lead - 1)
        @(negedge vif.clk_ring);

      // Capture mode, trigger at the next scan_clk edge (E0)
      #0.2;
      wait_clear_of_fast_edges(4.0);
      vif.scan_mode  = 1'b1;
      vif.trc_frozen = 1'b1;
      axi.b_force    = 1'b1;

      // The ring tree takes E0 alone. The clk_ring edge just after E0 counts
      // as that ring cycle, and the two after E1 and E2 count as none, so the
      // frame must leave exactly one ring cycle later than with no edge at all.
      @(posedge vif.scan_clk);
      @(negedge vif.clk_ring);
      #0.2;
      vif.ring_frozen = 1'b1;

      // E1 and E2, then back to functional mode
      repeat (2) @(posedge vif.scan_clk);
      axi.b_force = 1'b0;
      @(negedge vif.clk_ring);
      #0.2;
      wait_clear_of_fast_edges(4.0);
      vif.scan_mode      = 1'b0;
      vif.ring_frozen    = 1'b0;
      vif.trc_rise_edges = vif.trc_rise_edges + trc_pulses;
      vif.trc_frozen     = 1'b0;
      axi.responses_sent = axi.responses_sent + noc_pulses;

      // The OCC trigger flop clears at any scan_clk edge out of capture mode.
      // A later edge with no clk_trc or clk_noc edge within 0.1 ns is taken
      // with scan_en high, which is raised for 40 ps around it only.
      @(negedge vif.scan_clk);
      do
        @(negedge vif.scan_clk);
      while (fast_edge_distance($realtime + 5.0) < 0.1);
      #4.98;
      vif.scan_en = 1'b1;
      #0.04;
      vif.scan_en = 1'b0;

      collect(tag, reply, lost);
      if (lost || reply != wanted)
        fail($sformatf("frame in the ring node across the capture window, E0 %0d ring cycles after its first byte: got %s, expected %s",
                       lead, lost ? "nothing" : frame_text(reply), frame_text(wanted)));
    endtask

    task pulse_capture(string label);
      tce_capture capture;
      configure(BASE_C, 4, 1'b0, 1'b1, 60);
      capture = new_capture(label);
      capture.history_expected = 128;
      arm_and_wait(capture);
      wait_cycles(150);
      trigger_after(capture, 4);
      wait_until_time(capture.trigger_time + 60);
      finish_capture(capture);
    endtask

    task run_test_modes();
      bit [63:0] before_window;
      bit [63:0] after_window;
      bit [63:0] wanted;
      int        trc_pulses;
      int        noc_pulses;

      vif.scan_clock_on = 1'b1;
      trace.traffic.near_palette(16);
      trace.traffic.set_all(DATA_PALETTE, 90);
      pulse_capture("sixteen values a channel");

      // Each pulse count of each OCC. NOC_STATUS counts the noc pulses, and
      // the next capture's timestamps show the trc pulses.
      for (int control = 0; control < 4; control++) begin
        trc_pulses = control[0] ? 2 : 1;
        noc_pulses = control[1] ? 2 : 1;
        write_ok(REG_TEST_CONTROL, 64'(control));
        expect_register(REG_TEST_CONTROL, 64'(control), "before the capture window");
        read_ok(REG_NOC_STATUS, before_window);
        capture_window(trc_pulses, noc_pulses, 11 + 5 * control);
        read_ok(REG_NOC_STATUS, after_window);
        wanted = before_window;
        wanted[15:0] = before_window[15:0] + 16'(noc_pulses);
        if (after_window != wanted)
          fail($sformatf("TEST_CONTROL %0d: NOC_STATUS %h after the capture window, %h expected for %0d pulses of OCC B",
                         control, after_window, wanted, noc_pulses));
        pulse_capture($sformatf("after %0d pulses of OCC A", trc_pulses));
      end
      write_ok(REG_TEST_CONTROL, 64'd0);
      check_noc_status();
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    task run();
      fork
        dispatch();
        watchdog();
      join_none
      start_up();
      case (test_name)
        "workload":         run_workload();
        "decimation":       run_decimation();
        "pause_stall":      run_pause_stall();
        "axi_errors":       run_axi_errors();
        "segments":         run_segments();
        "capture_history":  run_capture_history();
        "page_ring":        run_page_ring();
        "stop_padding":     run_stop_padding();
        "register_ring":    run_register_ring();
        "reset_each":       run_reset_each();
        "reset_min_length": run_reset_min_length();
        "test_modes":       run_test_modes();
        default:            fail({"unknown test ", test_name});
      endcase
      finish_run();
    endtask

  endclass

endpackage
