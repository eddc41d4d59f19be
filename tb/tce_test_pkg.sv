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

  // BUFFER_CONFIG written in CLEARING, and the port released from
  // RELEASE_FIRST to RELEASE_LAST clk_noc periods from the ring edge that
  // takes byte 10 of the write
  localparam bit [39:0] BASE_D           = 40'h12_3460_0000;
  localparam longint    CLEARING_STOP    = 1000;
  localparam int        RELEASE_FIRST    = -22;
  localparam int        RELEASE_LAST     = 8;

  // Aiming at clk_trc cycles
  localparam longint    AIM_GUARD_PS    = 2;
  localparam int        AIM_SEARCH      = 1000;
  localparam int        RING_SPAN       = 2;
  localparam int        ARM_SPAN        = 160;

  // Order of the rising edges around a ring access, and the closest that
  // two edges of different clocks come in it
  typedef struct {
    string  order;
    longint margin_ps;
    int     cycles;
    bit     with_noc;
  } edge_window_t;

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
    int                  depth_code;
    int                  history_depth;
    tce_capture          captures [int];
    int                  capture_number;
    bit [39:0]           config_base;
    int                  config_pages;
    bit                  config_decimation;
    bit                  config_pin;
    longint              config_stop;
    bit [63:0]           known_entry [int];
    longint              armed_offset;
    edge_window_t        arm_window;
    int                  last_arm_tag;
    bit                  verbose;
    bit [63:0]           status_reads [$];
    int                  pin_followed;
    bit                  accepted_arm [int];
    longint              command_offset;
    edge_window_t        command_window;

    function new(virtual tce_bench_if vif, tce_axi_state axi, tce_ring_state ring,
                 tce_trace_state trace, string test_name, int depth_code);
      this.vif        = vif;
      this.axi        = axi;
      this.ring       = ring;
      this.trace      = trace;
      this.random     = trace.random;
      this.test_name  = test_name;
      this.depth_code = depth_code;
      failures        = 0;
      depth           = 8;
      history_depth   = history_depth_of(2'(depth_code));
      capture_number = 0;
      pin_followed   = 0;
      armed_offset   = 0;
      command_offset = 0;
      last_arm_tag   = -1;
      arm_window     = '{"", 0, 0, 1'b0};
      command_window = '{"", 0, 0, 1'b0};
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
    // Aiming at clk_trc cycles
    // ========================================================================

    function longint modulo(longint value, longint period);
      longint remainder;
      remainder = value % period;
      return (remainder < 0) ? remainder + period : remainder;
    endfunction

    function longint nearer(longint margin, longint phase, longint period);
      longint distance;
      distance = (phase < period - phase) ? phase : period - phase;
      return (distance < margin) ? distance : margin;
    endfunction

    function longint now_ps();
      return longint'($realtime * 1000.0);
    endfunction

    // First rising edge of clk_ring after a time, in ps
    function longint ring_rise_after(longint time_ps);
      return time_ps + vif.ring_period_ps - modulo(time_ps - vif.ring_rise_ps, vif.ring_period_ps);
    endfunction

    // The trc cycle (trc_now) in force at an earlier time. Called between
    // rising edges of clk_trc, and never across rst_trc_n.
    function longint trc_cycle_at(longint time_ps);
      return trc_now() - (vif.trc_rise_ps - time_ps + vif.trc_period_ps - 1) / vif.trc_period_ps;
    endfunction

    // Edge order of a frame whose byte 10 is taken at a ring edge. Each
    // clk_trc rising edge from the last one at or before that ring edge is
    // placed among the clk_ring edges up to RING_SPAN ring cycles after it,
    // which the request toggle leaves at and crosses in, and, with with_noc,
    // among the clk_noc edges through the given cycles. Two frames with the
    // same order pass every synchronizer on the path in the same cycles.
    function edge_window_t window_at(longint ring_ps, int cycles, bit with_noc);
      edge_window_t window;
      longint       first_trc;
      longint       noc_before;
      longint       from_ring;
      longint       from_noc;

      window     = '{"", vif.ring_period_ps, cycles, with_noc};
      first_trc  = ring_ps - modulo(ring_ps - vif.trc_rise_ps, vif.trc_period_ps);
      noc_before = first_trc - modulo(first_trc - vif.noc_rise_ps, vif.noc_period_ps);
      for (int i = 0; first_trc + i * vif.trc_period_ps <= ring_ps + RING_SPAN * vif.ring_period_ps; i++) begin
        from_ring = first_trc + i * vif.trc_period_ps - ring_ps;
        window.order = {window.order, $sformatf(" %0d",
                        (from_ring - modulo(from_ring, vif.ring_period_ps)) / vif.ring_period_ps)};
        window.margin_ps = nearer(window.margin_ps, modulo(from_ring, vif.ring_period_ps), vif.ring_period_ps);
      end
      window.order = {window.order, " |"};
      for (int i = 0; with_noc && i <= cycles + 1; i++) begin
        from_noc = first_trc + i * vif.trc_period_ps - noc_before;
        window.order = {window.order, $sformatf(" %0d", from_noc / vif.noc_period_ps)};
        window.margin_ps = nearer(window.margin_ps, modulo(from_noc, vif.noc_period_ps), vif.noc_period_ps);
      end
      return window;
    endfunction

    // Waits for the ring cycle, within AIM_SEARCH, from which a frame posted
    // next is taken with the edge order of the reference, or with any order
    // when any_order is set. Either way no two edges of its span may come
    // closer than AIM_GUARD_PS. The ring master must be idle.
    task align_to_window(edge_window_t reference, bit any_order, string what);
      edge_window_t window;
      longint       ring_ps;
      if (!any_order && reference.order == "") begin
        fail($sformatf("cannot aim %s: no calibrating frame gave an edge order", what));
        return;
      end
      @(negedge vif.clk_ring);
      for (int k = 0; k < AIM_SEARCH; k++) begin
        // Posted now, the frame starts at the next falling edge of clk_ring and
        // its byte 10 is driven ten ring cycles later.
        ring_ps = ring_rise_after(now_ps() + longint'(k + 11) * vif.ring_period_ps);
        window  = window_at(ring_ps, reference.cycles, reference.with_noc);
        if (window.margin_ps >= AIM_GUARD_PS && (any_order || window.order == reference.order)) begin
          repeat (k) @(negedge vif.clk_ring);
          #1.0;
          return;
        end
      end
      fail($sformatf("cannot aim %s: no ring cycle within %0d gives the edge order of its calibrating frame with edges %0d ps apart",
                     what, AIM_SEARCH, AIM_GUARD_PS));
    endtask

    // The trc cycle at the ring edge that takes byte 10 of a frame, from
    // which its aim counts, once that edge has passed. A frame that went
    // out in another edge order than the one chosen for it fails.
    task frame_base(int tag, edge_window_t reference, bit any_order, string what,
                    output longint base, output longint ring_ps);
      edge_window_t window;
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      ring_ps = ring_rise_after(ring.access_ps[tag]);
      while (vif.trc_rise_ps <= ring_ps)
        @(negedge vif.clk_trc);
      base   = trc_cycle_at(ring_ps);
      window = window_at(ring_ps, reference.cycles, reference.with_noc);
      if (window.margin_ps < AIM_GUARD_PS)
        fail($sformatf("cannot aim %s: sent with edges %0d ps apart", what, window.margin_ps));
      else if (!any_order && window.order != reference.order)
        fail($sformatf("cannot aim %s: sent in another edge order than its calibrating frame", what));
    endtask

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

    // Every clock pin must rise exactly one period after its last rise.
    // scan_clk is counted only while it runs.
    function void report_clocks();
      string  names [4];
      longint periods [4];
      real    given [2];
      string  text;
      names   = '{"clk_trc", "clk_noc", "clk_ring", "scan_clk"};
      periods = '{vif.trc_period_ps, vif.noc_period_ps, vif.ring_period_ps, vif.scan_period_ps};
      text    = "";
      foreach (names[i]) begin
        if (vif.rise_gap_max[i] == 0)
          text = {text, $sformatf(" %s held low,", names[i])};
        else if (vif.rise_gap_min[i] == vif.rise_gap_max[i])
          text = {text, $sformatf(" %s %0d ps,", names[i], vif.rise_gap_min[i])};
        else
          text = {text, $sformatf(" %s %0d to %0d ps,", names[i], vif.rise_gap_min[i], vif.rise_gap_max[i])};
        if ((vif.rise_gap_max[i] != 0 || i < 3) &&
            (vif.rise_gap_min[i] != periods[i] || vif.rise_gap_max[i] != periods[i]))
          fail($sformatf("%s rose %0d to %0d ps after its last rise, its period is %0d ps", names[i],
                         vif.rise_gap_min[i], vif.rise_gap_max[i], periods[i]));
      end
      $display("  Periods between rising edges:%s", text.substr(0, text.len() - 2));

      // Periods given finer than the 1 ps step
      given = '{vif.trc_given_ns, vif.noc_given_ns};
      foreach (given[i])
        if (given[i] * 1000.0 > real'(periods[i]) + 0.001 || given[i] * 1000.0 < real'(periods[i]) - 0.001)
          fail($sformatf("%s period given as %0.6f ns, which is not a whole number of ps, runs at %0d ps",
                         names[i], given[i], periods[i]));
    endfunction

    task finish_run();
      repeat (4) @(negedge vif.clk_ring);
      forward_errors();
      report_clocks();
      $display("  Trigger pin seen predicted on %0d STATUS reads, left open on %0d",
               trace.pin_flag.predicted, trace.pin_flag.open);
      if (trace.pin_flag.predicted == 0)
        fail("no STATUS read had a predicted Trigger pin seen flag");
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
          report_clocks();
          $display("BENCH FAIL %0d failures", failures);
          $finish;
        end
      end
    endtask

    // ========================================================================
    // Trigger pin seen on every STATUS read
    // ========================================================================

    // Cycles in which an access can act in trc: from the sample in the port
    // register when byte 10 is driven to the header leaving the node 5.5
    // ring cycles later, with cycles to spare.
    function longint access_span();
      return longint'($ceil(6.5 * vif.ring_period_ns / vif.trc_period_ns)) + 2;
    endfunction

    // Frames are followed in the order they were posted, which is the order
    // of their accesses. Only accesses of the current trc epoch count.
    task follow_pin_flag();
      forever begin
        @(negedge vif.clk_ring);
        while (pin_followed < ring.next_tag &&
               (ring.replies.exists(pin_followed) || ring.lost[pin_followed])) begin
          follow_access(pin_followed);
          pin_followed++;
        end
      end
    endtask

    function void follow_access(int tag);
      bit [87:0] frame;
      bit [87:0] reply;
      bit [15:0] address;
      bit [3:0]  bits;
      bit        served;
      longint    first;
      longint    last;
      int        wanted;

      frame = ring.sent[tag];
      if (frame[3:0] != 4'd0 || frame_done(frame) || !ring.access_trc.exists(tag) ||
          ring.access_epoch[tag] != ring.trc_epoch)
        return;
      served  = !ring.lost[tag] && ring.replies.exists(tag);
      reply   = served ? ring.replies[tag] : '0;
      served  = served && frame_done(reply) && !frame_error(reply);
      address = {frame[15:8], frame[23:16]};
      first   = ring.access_trc[tag];
      last    = first + access_span();

      // A clear bit or an accepted arm, in a word not ignored whole
      if (frame[5:4] == OP_WRITE && address == REG_COMMAND) begin
        bits = frame_data(frame)[3:0];
        if (int'(bits[0]) + int'(bits[1]) + int'(bits[2]) > 1)
          return;
        if (bits[3] || bits[2:0] == 3'b001)
          trace.pin_flag.clear(first, served ? last : first + 10 * access_span(),
                               served && (bits[3] || accepted_arm.exists(tag)));
      end

      if (frame[5:4] == OP_READ && address == REG_STATUS && served) begin
        if (status_fill(frame_data(reply)) > history_depth || frame_data(reply)[63:38] != '0)
          fail($sformatf("STATUS %h: fill count %0d with a history depth of %0d, or bits 63:38 set (interface specification 3.2)",
                         frame_data(reply), status_fill(frame_data(reply)), history_depth));
        wanted = trace.pin_flag.expected(first, last);
        if (wanted >= 0 && frame_data(reply)[36] != wanted[0])
          fail($sformatf("STATUS %h, read at time %0d: Trigger pin seen %0b, the pin samples and clears give %0b (interface specification 3.3)",
                         frame_data(reply), first, frame_data(reply)[36], wanted));
      end
    endfunction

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
        status_reads.push_back(status);
        if (state_of(status) == wanted)
          return;
        if ($realtime > give_up) begin
          fail($sformatf("STATUS state is %0d after %0.0f ns, waiting for %0d", state_of(status),
                         timeout_ns, wanted));
          return;
        end
      end
    endtask

    // STATUS bits 35:34, as {Paused, Decimated}
    function void check_loss(bit [63:0] status, bit [1:0] wanted, string when);
      if (status[35:34] != wanted)
        fail($sformatf("STATUS %h %s: Paused %0b Decimated %0b, expected %0b %0b (interface specification 3.3)",
                       status, when, status[35], status[34], wanted[1], wanted[0]));
    endfunction

    task expect_loss(bit [1:0] wanted, string when, output bit [63:0] status);
      read_ok(REG_STATUS, status);
      check_loss(status, wanted, when);
    endtask

    // ID bits 17:16 must give the depth of the part that the bench was built
    // for, 0 for scafell_tce and 1 for scafell_tce_h256.
    task learn_depth();
      bit [63:0] id;
      read_ok(REG_ID, id);
      if (id[63:32] != 32'h54434531 || id[31:18] != 14'd0 || id[7:0] != 8'd3)
        fail($sformatf("ID reads %h", id));
      if (int'(id[17:16]) != depth_code)
        fail($sformatf("ID %h gives history depth code %0d, the part under test has code %0d (%0d samples)",
                       id, id[17:16], depth_code, history_depth));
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
      capture = new(capture_number, label, depth, history_depth, trace.store);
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
      accepted_arm[tag] = 1'b1;
      last_arm_tag      = tag;
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      capture.armed_after = ring.access_trc[tag];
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
      check_loss(status, 2'b00, $sformatf("in ARMED after the arm of %s", capture.name()));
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
      bit [63:0] ending [$];
      status_reads.delete();
      wait_state(STATE_IDLE, 200000.0, status);
      ending = status_reads;
      if (status[4:3] != 2'b00)
        fail($sformatf("%s: STATUS %h, the command-ignored or arm-refused flag is set", capture.name(),
                       status));
      complete_capture(capture, int'(status[33:18]));
      check_capture_loss(capture, ending);
    endtask

    // Every STATUS read in DRAIN, ENDING or IDLE after the stop shows the
    // loss flags that the stream calls for.
    function void check_capture_loss(tce_capture capture, bit [63:0] reads [$]);
      if (capture.errors.size() > 0)
        return;
      foreach (reads[i])
        if (state_of(reads[i]) == STATE_IDLE || state_of(reads[i]) >= STATE_DRAIN)
          if (reads[i][35:34] != capture.expected_loss()) begin
            check_loss(reads[i], capture.expected_loss(), $sformatf("at the end of %s", capture.name()));
            return;
          end
    endfunction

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
      expect_loss(2'b00, "after rst_trc_n", value);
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
      bit [63:0]  status;
      longint     start;
      int         returns;

      // Four-literal groups at each open-word fill from 240 to 255 bits. Idle
      // and four-literal groups are both 9 bits modulo 256, so group k starts
      // at bit 64 + 9k modulo 256.
      configure(BASE_A, 16, 1'b1, 1'b1, 300);
      capture = new_capture("four literals at each word edge");
      capture.expect_steady = 1'b1;
      capture.history_expected = history_depth;
      set_traffic_phase("idle");
      arm_and_wait(capture);
      wait_cycles(history_depth + 12);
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

      // Decimated holds in IDLE until rst_trc_n
      expect_loss(2'b01, "in IDLE after a decimated capture", status);
      trace.trigger_at = -1;
      reset_trc(TRC_RESET_NS);
      wait_out_of_reset();
      expect_loss(2'b00, "after rst_trc_n", status);
      write_ok(REG_RESET_STATUS, 64'd1);
    endtask

    // ========================================================================
    // pause_stall
    // ========================================================================

    task run_pause_stall();
      tce_capture capture;
      bit [63:0]  status;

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

      // Paused holds through a command word ignored whole and a refused arm,
      // and rst_trc_n clears it
      command(COMMAND_ARM | COMMAND_STOP | COMMAND_CLEAR);
      expect_loss(2'b10, "after a command word with arm, stop and clear", status);
      if (!status[3])
        fail($sformatf("STATUS %h: a command word with arm and stop must be ignored", status));
      write_ok(REG_BUFFER_CONFIG, buffer_config(BASE_A, 1));
      command(COMMAND_ARM);
      expect_loss(2'b10, "after a refused arm", status);
      if (state_of(status) != STATE_IDLE || !status[4])
        fail($sformatf("STATUS %h: arm with one page must be refused", status));
      // The timestamps start again, so the last trigger time must not match
      trace.trigger_at = -1;
      reset_trc(TRC_RESET_NS);
      wait_out_of_reset();
      expect_loss(2'b00, "after rst_trc_n", status);
      if (status[4:3] != 2'b00)
        fail($sformatf("STATUS %h: rst_trc_n must clear the sticky flags", status));
      write_ok(REG_RESET_STATUS, 64'd1);
      wait_noc_clear();

      // History drain of 265-bit groups with the write port stalled
      configure(BASE_A, 32, 1'b0, 1'b1, 5);
      capture = new_capture("stalled history drain");
      capture.history_expected = history_depth;
      set_traffic_phase("literal");
      arm_and_wait(capture);
      wait_cycles(300);
      trigger_after(capture, 4);
      wait_until_time(capture.trigger_time + 5);
      axi.w_hold = 1'b1;
      repeat (200) @(negedge vif.clk_noc);
      axi.w_hold = 1'b0;
      finish_capture(capture);

      decimated_and_paused();
      check_noc_status();
    endtask

    // Decimation on and the write port held until the engine pauses at a
    // keep ratio below 1. The ratio cannot return to 1 while the FIFO stays
    // full, so a stop with the clear bit is seen in a TRIGGERED cycle that
    // also sets Decimated, and the set must win. Paused was set once, when
    // the pause began, so the same clear takes it.
    task decimated_and_paused();
      tce_capture capture;
      bit [63:0]  status;
      int         reads [int];
      realtime    give_up;
      longint     words;
      longint     padding;
      int         tag;

      configure(BASE_A, 32, 1'b1, 1'b1, 0);
      capture = new_capture("decimated and paused");
      capture.history_expected = history_depth;
      capture.expect_decimated = 1;
      capture.expect_paused    = 0;
      set_traffic_phase("mixed");
      arm_and_wait(capture);
      wait_cycles(history_depth + 22);
      trigger_after(capture, 4);
      wait_cycles(100);
      axi.w_hold = 1'b1;

      // Both flags from the read after the one that shows the pause
      give_up = $realtime + 20000.0;
      forever begin
        read_status(status);
        if (state_of(status) == STATE_TRIGGERED && status[9] && status[8:7] != 2'd0)
          break;
        if ($realtime > give_up) begin
          fail($sformatf("STATUS %h: no pause at a keep ratio below 1 with the write port held", status));
          break;
        end
      end
      expect_loss(2'b11, "while paused at a keep ratio below 1", status);

      // Stop and clear in one command word
      tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_STOP | COMMAND_CLEAR));
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      capture.stop_after  = ring.access_trc[tag];
      capture.stop_before = ring.access_trc[tag] + 80;
      collect_ok(tag, "stop with the clear bit");

      // One burst at a time, with a STATUS read between them, until IDLE
      give_up = $realtime + 50000.0;
      forever begin
        expect_loss(2'b01, "after a stop with the clear bit at a keep ratio below 1", status);
        reads[state_of(status)]++;
        if (state_of(status) == STATE_IDLE || $realtime > give_up)
          break;
        words = capture.stream.words.size();
        axi.w_hold = 1'b0;
        while (capture.stream.words.size() < words + 16 && $realtime < give_up)
          @(negedge vif.clk_noc);
        axi.w_hold = 1'b1;
      end
      axi.w_hold = 1'b0;
      finish_capture(capture);

      // ENDING can pass within one step when the padding is short
      padding = (capture.end_bits - capture.content_bits) / WORD_BITS;
      $display("  %s: STATUS reads in DRAIN %0d, ENDING %0d, padding %0d words", capture.name(),
               reads.exists(STATE_DRAIN) ? reads[STATE_DRAIN] : 0,
               reads.exists(STATE_ENDING) ? reads[STATE_ENDING] : 0, padding);
      if (!reads.exists(STATE_DRAIN) || !reads.exists(STATE_IDLE))
        fail("the loss flags were not read in DRAIN and in IDLE after the stop");
      if (!reads.exists(STATE_ENDING) && padding >= 48)
        fail($sformatf("the loss flags were not read in ENDING, with %0d words of padding", padding));

      // A refused arm keeps Decimated, an accepted one clears it
      write_ok(REG_BUFFER_CONFIG, buffer_config(BASE_A, 1));
      command(COMMAND_ARM);
      expect_loss(2'b01, "after a refused arm", status);
      if (state_of(status) != STATE_IDLE || !status[4])
        fail($sformatf("STATUS %h: arm with one page must be refused", status));
      configure(BASE_A, 32, 1'b1, 1'b1, 0);
      capture = new_capture("armed after a decimated capture");
      arm_and_wait(capture);
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 2000.0, status);
      clear_flags();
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
      bit [63:0]  status;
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

      // A command word ignored whole keeps Decimated, the clear command clears it
      command(COMMAND_TRIGGER | COMMAND_STOP | COMMAND_CLEAR);
      expect_loss(2'b01, "after a command word with trigger, stop and clear", status);
      if (!status[3])
        fail($sformatf("STATUS %h: a command word with trigger and stop must be ignored", status));
      clear_flags();
      expect_loss(2'b00, "after the clear command", status);
      if (status[4:3] != 2'b00)
        fail($sformatf("STATUS %h: sticky flags not cleared", status));
    endtask

    // ========================================================================
    // capture_history
    // ========================================================================

    // The arm reaches ARMED through the ring to trc handshake and the paired
    // clear between trc and noc, so its latency in clk_trc cycles depends on
    // the order of the clock edges on that path. An aimed arm is therefore
    // sent with the edge order of the calibrating arm, and its latency is
    // counted from the ring edge that takes byte 10.
    task history_capture(string label, int cycles);
      tce_capture capture;
      bit [63:0]  status;
      longint     base;
      longint     ring_ps;
      longint     armed_at;
      int         tag;
      capture = new_capture(label);
      align_to_window(arm_window, 1'b0, {"the arm of ", label});
      post_arm(capture, tag);
      frame_base(tag, arm_window, 1'b0, {"the arm of ", label}, base, ring_ps);
      armed_at = base + armed_offset;
      capture.trigger_time = armed_at + cycles;
      capture.history_expected = history_fill(cycles, history_depth);
      if (armed_at - 1 < trc_now() + 2)
        fail($sformatf("cannot aim the arm of %s: ARMED is aimed at cycle %0d, too soon after cycle %0d to drive the pin before it",
                       label, armed_at, trc_now()));

      // The pulse in the last CLEARING cycle must be ignored. An ARMED that
      // begins early triggers on it, which TRIGGER_TIME shows at any count.
      trace.pulse_at[armed_at - 1] = 1'b1;
      trace.trigger_at = capture.trigger_time;
      collect_ok(tag, "arm");
      wait_until_time(capture.trigger_time + 1);
      trace.pulse_at.delete();
      repeat (20) @(negedge vif.clk_ring);
      read_status(status);
      if (state_of(status) == STATE_ARMED) begin
        fail($sformatf("%s: still ARMED after the trigger at %0d, aimed at ARMED from cycle %0d",
                       capture.name(), capture.trigger_time, armed_at));
        command(COMMAND_STOP);
        return;
      end
      finish_capture(capture);

      // ARMED shows at the ports through a history count below the depth
      if (cycles < history_depth && capture.seen_history >= 0 &&
          capture.seen_trigger_time - capture.seen_history != armed_at)
        fail($sformatf("%s: ARMED from cycle %0d, aimed at cycle %0d with the edge order of the calibrating arm",
                       capture.name(), capture.seen_trigger_time - capture.seen_history, armed_at));
    endtask

    // The calibrating arm goes out with every edge of its span at least
    // AIM_GUARD_PS from an edge of another clock, so that its edge order is
    // one that a later frame can be given.
    task calibrate_arm();
      tce_capture   capture;
      edge_window_t guard;
      longint       ring_ps;
      guard = '{"", 0, ARM_SPAN, 1'b1};
      capture = new_capture("trigger held through the arm");
      capture.history_expected = 0;
      align_to_window(guard, 1'b1, "the calibrating arm");
      start_held_capture(capture);
      finish_capture(capture);
      @(negedge vif.clk_trc);
      ring_ps      = ring_rise_after(ring.access_ps[last_arm_tag]);
      armed_offset = capture.seen_trigger_time - capture.seen_history - trc_cycle_at(ring_ps);
      arm_window   = window_at(ring_ps, int'(armed_offset) + 1, 1'b1);
      note($sformatf("arm frame to ARMED: %0d cycles after the ring edge that takes byte 10, nearest edges %0d ps apart",
                     armed_offset, arm_window.margin_ps));
      if (armed_offset + 1 > ARM_SPAN || arm_window.margin_ps < AIM_GUARD_PS)
        fail($sformatf("the calibrating arm reached ARMED %0d cycles after the ring edge that takes byte 10 with edges %0d ps apart, outside its guarded span of %0d cycles",
                       armed_offset, arm_window.margin_ps, ARM_SPAN));

      // A capture that did not trigger on its first ARMED sample gives no latency
      if (armed_offset < 1 || capture.seen_history != 0)
        fail($sformatf("cannot aim from the calibrating arm: history count %0d and ARMED %0d cycles after the ring edge that takes byte 10, expected a count of 0 and at least 1 cycle",
                       capture.seen_history, armed_offset));
    endtask

    // An arm and a stop in ARMED, which writes nothing. The fill count has
    // saturated at the depth by the STATUS read.
    task armed_and_stopped();
      tce_capture capture;
      bit [63:0]  status;
      capture = new_capture("armed and stopped");
      arm_and_wait(capture);
      wait_cycles(history_depth + 72);
      read_status(status);
      if (status_fill(status) != history_depth)
        fail($sformatf("STATUS %h: fill count %0d (bit 37 %0b, bits 17:10 %0d) after %0d armed cycles, expected %0d",
                       status, status_fill(status), status[37], status[17:10], history_depth + 72,
                       history_depth));
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 2000.0, status);
      repeat (400) @(negedge vif.clk_noc);
      if (capture.stream.words.size() != 0)
        fail("a stop in ARMED wrote data");
    endtask

    // A history of four-literal groups behind an idle live section, with
    // the write port held from the trigger. The FIFO fills before the
    // read-out ends, so the engine waits in DRAIN with part of the history
    // still in the rings.
    task hold_in_readout(string label, output tce_capture capture);
      bit [63:0] status;
      configure(BASE_A, 8, 1'b0, 1'b1, 400);
      capture = new_capture(label);
      capture.history_expected = history_depth;
      set_traffic_phase("literal");
      arm_and_wait(capture);
      wait_cycles(history_depth + 12);
      trigger_after(capture, 4);
      axi.w_hold = 1'b1;
      set_traffic_phase("idle");
      wait_until_time(capture.trigger_time + 400);
      wait_state(STATE_DRAIN, 20000.0, status);
      check_fill(status, history_depth, "in DRAIN");
    endtask

    // The read-out leaves the fill count as the arm and the writes set it
    function void check_fill(bit [63:0] status, int wanted, string when);
      if (status_fill(status) != wanted)
        fail($sformatf("STATUS %h %s: fill count %0d, expected %0d (interface specification 3.4)",
                       status, when, status_fill(status), wanted));
    endfunction

    // After an aborted read-out, a capture triggered on its first ARMED
    // sample has an empty history, and the next one a full history of its
    // own samples.
    task capture_after_readout(string label);
      tce_capture capture;
      configure(BASE_A, 8, 1'b0, 1'b1, 50);
      trace.traffic.set_all(DATA_MIXED, 50);
      capture = new_capture({label, ", trigger held through the arm"});
      capture.history_expected = 0;
      start_held_capture(capture);
      finish_capture(capture);
      capture = new_capture({label, ", full history"});
      capture.history_expected = history_depth;
      arm_and_wait(capture);
      wait_cycles(history_depth + 12);
      trigger_after(capture, 4);
      finish_capture(capture);
    endtask

    // An arm, a COMMAND clear, rst_noc_n and rst_trc_n, each while the
    // engine waits in DRAIN. The arm is ignored and the clear takes the
    // sticky flags, and the read-out goes on whole. Either reset aborts the
    // capture, and the next one starts with an empty ring.
    task readout_cut();
      tce_capture capture;
      bit [63:0]  status;

      write_ok(REG_RESET_STATUS, 64'd3);

      // Arm, then clear
      hold_in_readout("arm and clear in the read-out", capture);
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_DRAIN || !status[3])
        fail($sformatf("STATUS %h: an arm in DRAIN must be ignored and flagged", status));
      clear_flags();
      read_status(status);
      if (state_of(status) != STATE_DRAIN || status[4:3] != 2'b00)
        fail($sformatf("STATUS %h: a clear in DRAIN must take the sticky flags and leave the read-out running",
                       status));
      check_loss(status, 2'b00, "after a clear in DRAIN");
      check_pin_flag(status, 1'b0, "after a clear in DRAIN");
      check_fill(status, history_depth, "after a clear in DRAIN");
      axi.w_hold = 1'b0;
      finish_capture(capture);

      // rst_noc_n
      hold_in_readout("rst_noc_n in the read-out", capture);
      reset_noc(NOC_RESET_NS);
      axi.w_hold = 1'b0;
      wait_out_of_reset();
      wait_state(STATE_IDLE, 5000.0, status);
      check_fill(status, history_depth, "after rst_noc_n in the read-out");
      expect_register(REG_RESET_STATUS, 64'd2, "after rst_noc_n in the read-out");
      write_ok(REG_RESET_STATUS, 64'd3);
      check_aborted(capture, 1'b0);
      wait_noc_clear();
      capture_after_readout("first after rst_noc_n in the read-out");

      // rst_trc_n, with the held burst finished after it
      hold_in_readout("rst_trc_n in the read-out", capture);
      trace.trigger_at = -1;
      reset_trc(TRC_RESET_NS);
      wait_out_of_reset();
      repeat (100) @(negedge vif.clk_noc);
      axi.w_hold = 1'b0;
      check_aborted(capture, 1'b1);
      wait_noc_clear();
      read_status(status);
      if (state_of(status) != STATE_IDLE || status[5])
        fail($sformatf("STATUS %h after rst_trc_n in the read-out: IDLE with the copies unloaded expected", status));
      check_fill(status, 0, "after rst_trc_n in the read-out");
      expect_register(REG_RESET_STATUS, 64'd1, "after rst_trc_n in the read-out");
      write_ok(REG_RESET_STATUS, 64'd1);
      capture_after_readout("first after rst_trc_n in the read-out");
    endtask

    task run_capture_history();
      tce_capture capture;
      int         offsets [10];

      // Fills from empty to far beyond the depth. In the base part every
      // trigger from 128 cycles on gives 128.
      offsets = '{0, 1, 40, 127, 128, 129, 255, 256, 300, 1000};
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

      // Unaimed arms at a spread of ring cycles, each after a stop in ARMED
      // so that CLEARING finds the FIFO empty. They come last, so that no
      // aimed arm follows a different sequence than its calibration, and
      // they let the paired clear meet more edge orders than the aims give.
      for (int spread = 0; spread < 11; spread++) begin
        armed_and_stopped();
        capture = new_capture($sformatf("unaimed arm %0d", spread));
        repeat (1 + spread) @(negedge vif.clk_ring);
        start_held_capture(capture);
        finish_capture(capture);
      end

      readout_cut();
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

    // A capture of one segment leaves its last burst at the port with
    // axi_awready low, so that the next arm waits in CLEARING. BUFFER_CONFIG
    // is then written with another base and page count, and the port is
    // released at an offset from the ring edge that takes byte 10 of the
    // write. The capture may take the old ring or the new one, but its
    // bursts and its index entries must both follow the ring it took.
    task ring_change_in_clearing(longint offset_ps, output bit took_new);
      tce_capture held;
      tce_capture capture;
      bit [63:0]  status;
      realtime    give_up;
      longint     ring_ps;
      int         tags [4];
      bit [87:0]  reply;
      bit         lost;

      // One segment, triggered by the pin held through the arm
      config_base       = BASE_A;
      config_pages      = 4;
      config_pin        = 1'b1;
      config_decimation = 1'b0;
      config_stop       = 20;
      held = new_capture("one segment, last address held");
      held.history_expected = 0;
      axi.owner         = held.number;
      axi.owner_bursts  = 0;
      axi.window_base   = BASE_A;
      axi.window_bytes  = longint'(BASE_D - BASE_A) + 5 * 4096;
      axi.aw_hold_after = axi.burst_number + 7;
      trace.trigger_hold = 1'b1;
      tags[0] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_CAPTURE_CONFIG,
                                     capture_config(1'b0, 1'b1, 20)));
      tags[1] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_BUFFER_CONFIG,
                                     buffer_config(BASE_A, 4)));
      tags[2] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
      accepted_arm[tags[2]] = 1'b1;
      last_arm_tag = tags[2];
      collect_ok(tags[0], "write of CAPTURE_CONFIG");
      collect_ok(tags[1], "write of BUFFER_CONFIG");
      while (!ring.access_trc.exists(tags[2]))
        @(negedge vif.clk_trc);
      held.armed_after = ring.access_trc[tags[2]];
      collect_ok(tags[2], "arm");

      // Seven bursts taken, the eighth address held
      give_up = $realtime + 20000.0;
      while ((!axi.aw_hold || held.stream.words.size() < 7 * 16) && $realtime < give_up) begin
        @(negedge vif.clk_noc);
        if (held.stream.words.size() > 0)
          trace.trigger_hold = 1'b0;
      end
      trace.trigger_hold = 1'b0;
      if (!axi.aw_hold || held.stream.words.size() != 7 * 16)
        fail($sformatf("%s: %0d words arrived before the held address, 112 expected", held.name(),
                       held.stream.words.size()));

      // Arm behind it, read STATUS in CLEARING, then write the new ring and
      // release the port at the offset from the access of that write. The
      // pin is held from the arm on, which IDLE and CLEARING ignore, so the
      // capture triggers in its first ARMED cycle.
      trace.trigger_hold = 1'b1;
      config_stop = CLEARING_STOP;
      capture = new_capture($sformatf("BUFFER_CONFIG in CLEARING, port released at %0d ps", offset_ps));
      capture.history_expected = 0;
      capture.other_base  = BASE_D;
      capture.other_pages = 5;
      axi.next_owner      = capture.number;
      axi.handover_bursts = SEGMENT_WORDS / 16;
      tags[0] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_CAPTURE_CONFIG,
                                     capture_config(1'b0, 1'b1, CLEARING_STOP)));
      tags[1] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
      tags[2] = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_STATUS, '0));
      tags[3] = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_BUFFER_CONFIG,
                                     buffer_config(BASE_D, 5)));
      // Byte 10 is taken ten ring edges after byte 0
      while (!ring.start_edge.exists(tags[3]))
        @(negedge vif.clk_ring);
      ring_ps = vif.ring_rise_ps + (ring.start_edge[tags[3]] + 10 - ring.edge_count) * vif.ring_period_ps;
      if (ring_ps + offset_ps <= now_ps())
        fail($sformatf("release at %0d ps is due before the write was sent", offset_ps));
      else
        #(real'(ring_ps + offset_ps - now_ps()) / 1000.0);
      axi.aw_hold = 1'b0;

      capture.armed_after = ring.access_trc[tags[1]];
      collect_ok(tags[0], "write of CAPTURE_CONFIG");
      collect_ok(tags[1], "arm behind the held address");
      collect(tags[2], reply, lost);
      status = frame_data(reply);
      if (lost || frame_error(reply) || state_of(status) != STATE_CLEARING || status[33:18] != 16'd1)
        fail($sformatf("STATUS %h: an arm behind one segment with words still in the FIFO must wait in CLEARING",
                       status));
      collect_ok(tags[3], "write of BUFFER_CONFIG in CLEARING");
      config_base  = BASE_D;
      config_pages = 5;

      // The held burst, then the capture on either ring
      give_up = $realtime + 20000.0;
      while (capture.stream.words.size() == 0 && $realtime < give_up)
        @(negedge vif.clk_noc);
      trace.trigger_hold = 1'b0;
      held.check(1'b1);
      foreach (held.errors[i])
        fail(held.errors[i]);
      if (held.stream.words.size() != SEGMENT_WORDS)
        fail($sformatf("%s: %0d words arrived, one segment expected", held.name(), held.stream.words.size()));
      finish_capture(capture);
      if (capture.errors.size() == 0 && capture.segment_count() < 6)
        fail($sformatf("%s: %0d segments, too few to wrap either ring", capture.name(),
                       capture.segment_count()));
      took_new = capture.took_other;
      $display("  release at %0d ps from the access of the write: %s ring", offset_ps,
               took_new ? "new" : "old");
    endtask

    task release_sweep();
      bit took_new;
      bit seen_old;
      bit seen_new;
      seen_old = 1'b0;
      seen_new = 1'b0;
      for (int step = RELEASE_FIRST; step <= RELEASE_LAST; step++) begin
        ring_change_in_clearing(step * vif.noc_period_ps, took_new);
        if (took_new)
          seen_new = 1'b1;
        else
          seen_old = 1'b1;
      end
      if (!seen_old || !seen_new)
        fail("the port releases do not straddle the BUFFER_CONFIG write");
    endtask

    task run_page_ring();
      trace.traffic.literal_percent = 60;
      set_traffic_phase("mixed");
      ring_capture("16 pages", 16, 12, 1'b0);
      ring_capture("4 pages after 16", 4, 9, 1'b1);
      ring_capture("3 pages", 3, 7, 1'b1);
      ring_capture("5 pages", 5, 11, 1'b1);
      index_read_at_write();
      release_sweep();
    endtask

    // ========================================================================
    // stop_padding
    // ========================================================================

    // With fixed ramps and a full history of D groups, the end record starts
    // at bit 362 + 37 (D + N - 2) for a stop count N, while no segment
    // starts. That is 5061 + 37 (N - 1) in the base part.
    function longint end_bit(longint stop_count);
      return 362 + 37 * (longint'(history_depth) + stop_count - 2);
    endfunction

    // Stop count that ends the content, end record included, in the middle
    // of the given word
    function longint stop_for_words(int words);
      return (longint'(words) * WORD_BITS - 128 - RECORD_BITS - 362) / 37 - longint'(history_depth) + 2;
    endfunction

    task padded_capture(string label, longint stop_count, int expected_words, output tce_capture capture);
      configure(BASE_C, 8, 1'b0, 1'b1, stop_count);
      capture = new_capture(label);
      capture.history_expected = history_depth;
      arm_and_wait(capture);
      wait_cycles(history_depth + 22);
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
      int         words;
      longint     stop_count;
      longint     group;

      // Stops at 16k+1 and 16k+15 words, back to back. The full history
      // leaves room for 33 and 47 words in the base part and 49 and 63 in
      // the deep-history part.
      fixed_ramp_traffic();
      words = (history_depth > BASE_HISTORY_DEPTH) ? 49 : 33;
      padded_capture($sformatf("%0d words", words), stop_for_words(words), words, capture);
      padded_capture($sformatf("%0d words", words + 14), stop_for_words(words + 14), words + 14, capture);

      // The last groups of the history cross into a new segment
      for (int n = 749; n <= 758; n++) begin
        stop_count = n - (history_depth - BASE_HISTORY_DEPTH);
        padded_capture($sformatf("end at bit %0d", end_bit(stop_count)), stop_count, 0, capture);
      end

      // With 256 groups, the base part's first four stop counts start a
      // segment in the middle of the history, in the group that holds
      // segment bit 0. A restart record must come ahead of a later history
      // group.
      if (history_depth > BASE_HISTORY_DEPTH)
        for (int n = 749; n <= 752; n++) begin
          group = (SEGMENT_BITS - 362 - 37 * (n - 1)) / 37 + 2;
          padded_capture($sformatf("segment start in history group %0d of %0d", group, history_depth),
                         n, 0, capture);
          if (capture.errors.size() == 0 && capture.history_segments == 0)
            fail($sformatf("%s: no restart record in the history", capture.name()));
        end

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
      bit [63:0]  ending [$];
      int         segments;
      int         tag;

      status_reads.delete();
      wait_state(STATE_IDLE, 200000.0, status);
      ending = status_reads;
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
      check_loss(status, 2'b00, "after an arm behind a capture that paused");
      axi.w_ready_percent = 100;
      complete_capture(old, segments);
      check_capture_loss(old, ending);
      if (old.record_count[KIND_PAUSE] == 0)
        fail($sformatf("%s: no pause record with the write port held (block specification 6.5)", old.name()));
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

    // Each mapped address with one address bit from 4 to 15 inverted, other
    // than bit 8, which leads into INDEX, and INDEX[0] with one of bits 9 to
    // 15 inverted. Reads and writes go back to back, and every one must fail
    // with zero read data.
    task expect_aliases_fail();
      bit [15:0] mapped [10];
      bit [87:0] frames [$];
      int        tags [$];
      bit [87:0] reply;
      bit        lost;
      bit [15:0] address;
      string     operation;
      mapped = '{REG_ID, REG_COMMAND, REG_CAPTURE_CONFIG, REG_BUFFER_CONFIG, REG_TEST_CONTROL,
                 REG_RESET_STATUS, REG_STATUS, REG_TRIGGER_TIME, REG_NOC_STATUS, REG_INDEX};
      foreach (mapped[i])
        for (int b = 4; b < 16; b++)
          if (b > 8 || (b < 8 && mapped[i] != REG_INDEX)) begin
            address = mapped[i] ^ (16'd1 << b);
            frames.push_back(make_frame(4'd0, OP_READ, 1'b0, 1'b0, address, '0));
            frames.push_back(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, address, random.next()));
          end
      foreach (frames[i])
        tags.push_back(ring.post(frames[i]));
      foreach (frames[i]) begin
        collect(tags[i], reply, lost);
        operation = (frames[i][5:4] == OP_READ) ? "read" : "write";
        if (lost || !frame_error(reply) || (frames[i][5:4] == OP_READ && frame_data(reply) != '0))
          fail($sformatf("%s of unmapped address %02h%02h: %s, must fail (interface specification 3.1)",
                         operation, frames[i][15:8], frames[i][23:16], lost ? "lost" : frame_text(reply)));
      end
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
      longint     pin_time;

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
      expect_aliases_fail();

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
      pin_pulse(pin_time);
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[4])
        fail($sformatf("STATUS %h: arm with one page must be refused", status));
      check_pin_flag(status, 1'b1, "after a refused arm");
      clear_flags();
      read_status(status);
      if (status[4:3] != 2'b00)
        fail($sformatf("STATUS %h: sticky flags not cleared", status));
      check_pin_flag(status, 1'b0, "after the clear command");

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
      check_pin_flag(status, 1'b1, "after the trigger pin in IDLE");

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

      run_pin_flag();
    endtask

    // ========================================================================
    // Trigger pin seen
    // ========================================================================

    function void check_pin_flag(bit [63:0] status, bit wanted, string when);
      if (status[36] != wanted)
        fail($sformatf("STATUS %h %s: Trigger pin seen %0b, expected %0b (interface specification 3.3)",
                       status, when, status[36], wanted));
    endfunction

    task expect_pin_flag(bit wanted, string when, output bit [63:0] status);
      read_status(status);
      check_pin_flag(status, wanted, when);
    endtask

    function string cycle_text(longint offset);
      if (offset == 0)
        return "in its cycle";
      if (offset == -1)
        return "in the cycle before it";
      if (offset == 1)
        return "in the cycle after it";
      return $sformatf("%0d cycles from it", offset);
    endfunction

    // trc_trigger high for one sample, a few cycles ahead
    task pin_pulse(output longint at);
      at = trc_now() + 3;
      trace.trigger_at = at;
      wait_until_time(at + 2);
    endtask

    // A clear, then a pin pulse between two reads that both show the state,
    // so that the pulse fell inside it
    task pin_in_state(int state, string when);
      bit [63:0] status;
      longint    at;
      clear_flags();
      read_status(status);
      if (state_of(status) != state)
        fail($sformatf("STATUS %h: state %0d before the pin pulse %s, %0d expected", status,
                       state_of(status), when, state));
      check_pin_flag(status, 1'b0, {"after a clear ", when});
      pin_pulse(at);
      read_status(status);
      if (state_of(status) != state)
        fail($sformatf("STATUS %h: state %0d after the pin pulse %s, %0d expected", status,
                       state_of(status), when, state));
      check_pin_flag(status, 1'b1, {"after a pin pulse ", when});
    endtask

    // Lets one burst of a held write port through
    task release_burst(tce_capture capture);
      longint  words;
      realtime give_up;
      words   = capture.stream.words.size();
      give_up = $realtime + 2000.0;
      axi.w_hold = 1'b0;
      while (capture.stream.words.size() < words + 16 && $realtime < give_up)
        @(negedge vif.clk_noc);
      axi.w_hold = 1'b1;
    endtask

    // A pin pulse in each state of one capture and of the arm behind it. The
    // history holds four-literal groups, more than the FIFO takes, so a write
    // port held from the stop keeps the engine in DRAIN, and in ENDING and
    // CLEARING for as long as it stays held. The live section is idle, and
    // the stop is timed so that the end record falls early in its segment,
    // which leaves ENDING over 80 words of padding. The next capture is
    // configured in IDLE, so that IDLE sees both values of the pin enable.
    task pin_tour(tce_capture capture, bit enable, bit next_enable, output tce_capture next);
      bit [63:0] status;
      bit [63:0] words [4];
      bit [63:0] trigger_time;
      longint    at;
      longint    lead;
      longint    end_bit;
      longint    history_bits;
      int        segments;
      int        tag;
      realtime   give_up;
      string     where;

      // ARMED, recording four-literal samples
      where = $sformatf("with the pin enable %0s", enable ? "on" : "off");
      set_traffic_phase("literal");
      wait_cycles(history_depth + 12);
      if (enable) begin
        clear_flags();
        expect_pin_flag(1'b0, {"in ARMED after a clear ", where}, status);
        at = trc_now() + 3;
        capture.trigger_time = at;
        trace.trigger_at = at;
        set_traffic_phase("idle");
        wait_until_time(at + 2);
        read_status(status);
        if (state_of(status) != STATE_TRIGGERED)
          fail($sformatf("STATUS %h: a pin pulse in ARMED with the pin enable on must trigger", status));
        check_pin_flag(status, 1'b1, "after the pin pulse that triggered");
      end else begin
        pin_in_state(STATE_ARMED, {"in ARMED ", where});

        // An arm in ARMED is ignored, not accepted
        command(COMMAND_ARM);
        read_status(status);
        if (state_of(status) != STATE_ARMED || !status[3])
          fail($sformatf("STATUS %h: arm in ARMED must be ignored and flagged", status));
        check_pin_flag(status, 1'b1, "after an arm ignored in ARMED");
        tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_TRIGGER));
        while (!ring.access_trc.exists(tag))
          @(negedge vif.clk_trc);
        set_traffic_phase("idle");
        collect_ok(tag, "trigger command");
      end

      // TRIGGERED, and words with more than one of arm, trigger and stop,
      // which are ignored whole, their clear bit included
      pin_in_state(STATE_TRIGGERED, {"in TRIGGERED ", where});
      words = '{COMMAND_ARM | COMMAND_TRIGGER, COMMAND_ARM | COMMAND_STOP,
                COMMAND_TRIGGER | COMMAND_STOP, COMMAND_ARM | COMMAND_TRIGGER | COMMAND_STOP};
      if (!enable)
        foreach (words[i]) begin
          command(words[i] | COMMAND_CLEAR);
          read_status(status);
          if (state_of(status) != STATE_TRIGGERED || !status[3])
            fail($sformatf("STATUS %h: command word %h must be ignored whole", status,
                           words[i] | COMMAND_CLEAR));
          check_pin_flag(status, 1'b1, $sformatf("after command word %h, which is ignored whole",
                                                 words[i] | COMMAND_CLEAR));
        end

      // Idle groups take 9 bits a cycle. The history takes 66 bits for each
      // valid sample and 2 for each other, plus 1 a group, and with its
      // records and the end record about 320 bits more. The stop acts about
      // 11 ring cycles and 20 clk_trc cycles after it is posted.
      read_ok(REG_TRIGGER_TIME, trigger_time);
      history_bits = 320;
      for (longint t = longint'(trigger_time) - history_depth; t < longint'(trigger_time); t++) begin
        history_bits += 1;
        for (int c = 0; c < CHANNELS; c++)
          history_bits += trace.store.sample[t].valid[c] ? 66 : 2;
      end
      lead = longint'($ceil(11.0 * vif.ring_period_ns / vif.trc_period_ns)) + 20;
      forever begin
        end_bit = (9 * (trc_now() + lead - longint'(trigger_time)) + history_bits) % SEGMENT_BITS;
        if (end_bit >= 1000 && end_bit <= 7000)
          break;
        wait_cycles(1);
      end

      // DRAIN, held by the write port
      axi.w_hold = 1'b1;
      stop_by_command(capture);
      pin_in_state(STATE_DRAIN, {"in DRAIN ", where});

      // ENDING, reached one burst at a time
      give_up = $realtime + 50000.0;
      do begin
        release_burst(capture);
        read_status(status);
      end while (state_of(status) == STATE_DRAIN && $realtime < give_up);
      if (state_of(status) == STATE_ENDING)
        pin_in_state(STATE_ENDING, {"in ENDING ", where});
      else
        fail($sformatf("STATUS %h: the held write port did not keep the engine in ENDING", status));

      // IDLE, with the last words still in the FIFO
      while (state_of(status) != STATE_IDLE && $realtime < give_up) begin
        release_burst(capture);
        read_status(status);
      end
      segments = int'(status[33:18]);
      pin_in_state(STATE_IDLE, {"in IDLE ", where});
      configure(BASE_C, 8, 1'b0, next_enable, 0);
      pin_in_state(STATE_IDLE, $sformatf("in IDLE with the pin enable %0s", next_enable ? "on" : "off"));

      // CLEARING until the writer has sent those words. The accepted arm
      // clears the flag, and a pulse in CLEARING holds into ARMED.
      next = new_capture($sformatf("pin pulses in every state, pin enable %0s", next_enable ? "on" : "off"));
      next.history_expected = history_depth;
      axi.next_owner      = next.number;
      axi.handover_bursts = segments * SEGMENT_WORDS / 16;
      tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_ARM));
      accepted_arm[tag] = 1'b1;
      while (!ring.access_trc.exists(tag))
        @(negedge vif.clk_trc);
      next.armed_after = ring.access_trc[tag];
      collect_ok(tag, "arm behind the capture");
      read_status(status);
      if (state_of(status) != STATE_CLEARING)
        fail($sformatf("STATUS %h: an arm with words still in the FIFO must wait in CLEARING", status));
      check_pin_flag(status, 1'b0, "after the arm in IDLE");
      pin_pulse(at);
      read_status(status);
      if (state_of(status) != STATE_CLEARING)
        fail($sformatf("STATUS %h: state %0d after the pin pulse in CLEARING", status, state_of(status)));
      check_pin_flag(status, 1'b1, "after a pin pulse in CLEARING");
      axi.w_hold = 1'b0;
      complete_capture(capture, segments);
      $display("  %s: end record at bit %0d of its segment", capture.name(),
               (capture.content_bits - 64) % SEGMENT_BITS);
      wait_state(STATE_ARMED, 20000.0, status);
      check_pin_flag(status, 1'b1, "in ARMED after a pin pulse in CLEARING");
    endtask

    // A trigger command with the clear bit, sent in ARMED with the pin
    // enable off, and one pin pulse aimed at the cycle in which the command
    // acts. The command triggers on the sample then in the port register, so
    // TRIGGER_TIME names that cycle. A pulse in that cycle or later must be
    // kept, and one in an earlier cycle cleared. The first command measures
    // the latency from the ring edge that takes byte 10, and the others are
    // sent with its edge order, so each must act in the cycle aimed at.
    task clear_meets_pin();
      tce_capture   capture;
      edge_window_t guard;
      bit [63:0]    status;
      longint       at;
      longint       base;
      longint       ring_ps;
      longint       offset;
      int           tag;
      int           targets [3];
      bit           seen [int];

      targets = '{-1, 0, 1};
      guard   = '{"", 0, 0, 1'b0};
      configure(BASE_C, 8, 1'b0, 1'b0, 8);
      set_traffic_phase("idle");
      for (int trial = 0; trial < 9 && !(seen.exists(-1) && seen.exists(0) && seen.exists(1)); trial++) begin
        capture = new_capture($sformatf("trigger command with the clear bit, trial %0d", trial));
        arm_and_wait(capture);
        wait_cycles(20);
        align_to_window(trial == 0 ? guard : command_window, trial == 0, "the trigger command");
        tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND,
                                   COMMAND_TRIGGER | COMMAND_CLEAR));
        frame_base(tag, trial == 0 ? guard : command_window, trial == 0, "the trigger command", base, ring_ps);
        if (trial == 0)
          at = trc_now() + 2;
        else
          at = base + command_offset + targets[(trial - 1) % 3];
        if (at < trc_now() + 2) begin
          fail($sformatf("the clear command acts %0d cycles after the ring edge that takes byte 10, too soon to aim the pin at",
                         command_offset));
          at = trc_now() + 2;
        end
        trace.trigger_at = at;
        collect_ok(tag, "trigger command with the clear bit");
        finish_capture(capture);
        if (capture.seen_trigger_time >= 0) begin
          if (trial == 0) begin
            command_offset = capture.seen_trigger_time - base;
            command_window = window_at(ring_ps, 0, 1'b0);
          end else if (capture.seen_trigger_time != base + command_offset)
            fail($sformatf("%s: the command acts in cycle %0d, aimed at cycle %0d with the edge order of the first",
                           capture.name(), capture.seen_trigger_time, base + command_offset));
          offset = at - capture.seen_trigger_time;
          read_status(status);
          check_pin_flag(status, offset >= 0, $sformatf("after the clear command with the pin %s",
                                                        cycle_text(offset)));
          seen[int'(offset)] = 1'b1;
        end
      end
      note($sformatf("the trigger command acts %0d cycles after the ring edge that takes byte 10, nearest edges %0d ps apart",
                     command_offset, command_window.margin_ps));
      if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(1))
        fail("no pin pulse fell in the cycle of the clear command, the one before it and the one after it");
    endtask

    // An accepted arm with a pin pulse in the cycle before it, its own cycle
    // and the one after. The arm is the same COMMAND write as the trigger
    // command above and crosses from ring to trc alone, so sent with its
    // edge order it acts after the same latency.
    task arm_meets_pin();
      tce_capture capture;
      bit [63:0]  status;
      longint     at;
      longint     base;
      longint     ring_ps;
      int         tag;

      configure(BASE_C, 8, 1'b0, 1'b0, 8);
      for (int offset = -1; offset <= 1; offset++) begin
        capture = new_capture($sformatf("arm with the pin %s", cycle_text(offset)));
        align_to_window(command_window, 1'b0, capture.name());
        post_arm(capture, tag);
        frame_base(tag, command_window, 1'b0, capture.name(), base, ring_ps);
        at = base + command_offset + offset;
        if (at < trc_now() + 2)
          fail("the arm acts too soon after the ring edge that takes byte 10 to aim the pin at");
        trace.trigger_at = at;
        collect_ok(tag, "arm");
        wait_state(STATE_ARMED, 20000.0, status);
        check_pin_flag(status, offset >= 0, $sformatf("in ARMED after an accepted arm with the pin %s",
                                                      cycle_text(offset)));
        command(COMMAND_STOP);
        wait_state(STATE_IDLE, 2000.0, status);
      end
    endtask

    // A STATUS read with a pin pulse in each cycle around the point where it
    // samples trc, all sent with the edge order of the trigger command. The
    // read returns 1 for pulses before that point and 0 from it on, and the
    // next read returns 1.
    task read_meets_pin();
      bit [63:0] status;
      bit [87:0] reply;
      bit        lost;
      longint    at;
      longint    base;
      longint    ring_ps;
      int        tag;
      int        first_old;
      int        last_new;
      int        result [int];

      first_old = -1;
      last_new  = -1;
      for (int offset = 7; offset <= 23; offset++) begin
        clear_flags();
        align_to_window(command_window, 1'b0, "a STATUS read");
        tag = ring.post(make_frame(4'd0, OP_READ, 1'b0, 1'b0, REG_STATUS, '0));
        frame_base(tag, command_window, 1'b0, "a STATUS read", base, ring_ps);
        at = base + offset;
        if (at < trc_now() + 2)
          fail($sformatf("a pin pulse %0d cycles after the ring edge that takes byte 10 comes too late to aim", offset));
        trace.trigger_at = at;
        collect(tag, reply, lost);
        if (lost || frame_error(reply))
          fail($sformatf("STATUS read with a pin pulse %0d cycles after the ring edge that takes byte 10 failed", offset));
        else
          result[offset] = int'(frame_data(reply)[36]);
        expect_pin_flag(1'b1, $sformatf("on the read after one with a pin pulse %0d cycles after the ring edge that takes byte 10",
                                        offset), status);
      end
      foreach (result[offset])
        if (result[offset] == 1)
          last_new = offset;
        else if (first_old < 0)
          first_old = offset;
      note($sformatf("a STATUS read shows a pin pulse up to %0d cycles after the ring edge that takes byte 10",
                     last_new));
      if (first_old < 0 || last_new < 0 || last_new > first_old)
        fail($sformatf("STATUS reads show the pin pulse up to %0d cycles after the ring edge that takes byte 10 and miss it from %0d: one change from 1 to 0 expected",
                       last_new, first_old));
    endtask

    task run_pin_flag();
      tce_capture capture;
      tce_capture next;
      bit [63:0]  status;

      configure(BASE_C, 8, 1'b0, 1'b0, 0);
      capture = new_capture("pin pulses in every state, pin enable off");
      capture.history_expected = history_depth;
      set_traffic_phase("literal");
      arm_and_wait(capture);
      pin_tour(capture, 1'b0, 1'b1, next);
      pin_tour(next, 1'b1, 1'b0, capture);
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 2000.0, status);
      clear_meets_pin();
      arm_meets_pin();
      read_meets_pin();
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

      // rst_trc_n alone, with a ring access to trc across it. The pin was
      // held through the arm, so Trigger pin seen is set until the reset.
      running_capture("cut by rst_trc_n", BASE_A);
      old = captures[capture_number - 1];
      wait_cycles(700);
      expect_pin_flag(1'b1, "in mid-traffic before rst_trc_n", status);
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
      check_pin_flag(status, 1'b0, "after rst_trc_n alone in mid-traffic");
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
      reset_meets_pin();

      // rst_noc_n alone, with a ring access to noc across it and the slave
      // checking the AXI outputs
      running_capture("cut by rst_noc_n", BASE_B);
      old = captures[capture_number - 1];
      wait_cycles(900);
      expect_pin_flag(1'b1, "in mid-traffic before rst_noc_n", status);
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
      check_pin_flag(status, 1'b1, "after rst_noc_n alone, which must keep it");
      expect_register(REG_RESET_STATUS, 64'd2, "after rst_noc_n");
      write_ok(REG_RESET_STATUS, 64'd3);
      expect_register(REG_NOC_STATUS, 64'd0, "after rst_noc_n");
      check_aborted(old, 1'b0);
      capture = new_capture("arm before BUFFER_CONFIG is loaded again");
      command(COMMAND_ARM);
      read_status(status);
      if (state_of(status) != STATE_IDLE || !status[4] || status[6])
        fail($sformatf("STATUS %h: arm must be refused until the noc copy is loaded", status));
      check_pin_flag(status, 1'b1, "after an arm refused while the noc side is not ready");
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
      expect_pin_flag(1'b1, "in mid-traffic before rst_ring_n", status);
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
      check_pin_flag(status, 1'b1, "after rst_ring_n alone, which must keep it");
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

    // The port register and the flag leave reset at the same edge. A pin high
    // for the sample of timestamp 0, at the last edge in reset, is not taken,
    // and one high for timestamp 1, at the first edge after it, sets the flag.
    task reset_meets_pin();
      bit [63:0] status;
      for (int first = 0; first < 2; first++) begin
        trace.trigger_at = first;
        reset_trc(TRC_RESET_NS);
        wait_out_of_reset();
        expect_pin_flag(first[0], $sformatf("after rst_trc_n with the pin high for timestamp %0d", first),
                        status);
        write_ok(REG_RESET_STATUS, 64'd1);
      end
      trace.trigger_at = -1;
      wait_noc_clear();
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
      longint    e0_ps;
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

      // Capture mode, trigger at the next scan_clk edge (E0). The ring mux
      // switches in the common low phase, so ring_out must hold until E0.
      #0.2;
      wait_clear_of_fast_edges(4.0);
      ring.watch_change_ps = -1;
      ring.watch_from_ps   = now_ps();
      vif.scan_mode  = 1'b1;
      vif.trc_frozen = 1'b1;
      axi.b_force    = 1'b1;

      // The ring tree takes E0 alone. The clk_ring edge just after E0 counts
      // as that ring cycle, and the two after E1 and E2 count as none, so the
      // frame must leave exactly one ring cycle later than with no edge at all.
      @(posedge vif.scan_clk);
      e0_ps = now_ps();
      @(negedge vif.clk_ring);
      #0.2;
      vif.ring_frozen = 1'b1;
      if (ring.watch_change_ps >= 0 && ring.watch_change_ps < e0_ps)
        fail($sformatf("ring_out changed %0d ps after the switch to capture mode and %0d ps before E0, where the ring tree has no edge (block specification 8.3)",
                       ring.watch_change_ps - ring.watch_from_ps, e0_ps - ring.watch_change_ps));
      ring.watch_from_ps = -1;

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
      capture.history_expected = history_depth;
      arm_and_wait(capture);
      wait_cycles(history_depth + 22);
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
        follow_pin_flag();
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
