diff -ru a/tb/tce_bench_pkg.sv b/tb/tce_bench_pkg.sv
--- a/tb/tce_bench_pkg.sv
+++ b/tb/tce_bench_pkg.sv
@@ -403,6 +403,8 @@
     longint          stop_after;
     longint          stop_before;
     bit              expect_steady;
+    int              expect_decimated;
+    int              expect_paused;
 
     // Words as they arrive
     tce_stream       stream;
@@ -445,6 +447,8 @@
       stop_after        = -1;
       stop_before       = -1;
       expect_steady     = 1'b0;
+      expect_decimated  = -1;
+      expect_paused     = -1;
     endfunction
 
     function string name();
@@ -904,6 +908,16 @@
           name(), ratio_changes, record_count[KIND_PAUSE]));
     endfunction
 
+    // Loss flags that the capture leaves in STATUS, as {Paused, Decimated}.
+    // Decimated follows a live record at a keep ratio below 1, Paused a pause
+    // record, unless the run cleared one during the capture.
+    function bit [1:0] expected_loss();
+      bit [1:0] flags;
+      flags[0] = (expect_decimated >= 0) ? expect_decimated[0] : (lowest_ratio > 0);
+      flags[1] = (expect_paused >= 0) ? expect_paused[0] : (record_count[KIND_PAUSE] > 0);
+      return flags;
+    endfunction
+
     // Time and ratio of a restart or ratio record ahead of a live group
     function bit next_group_record(longint position, record_t record, int phase,
                                    longint last_group, int step, bit [1:0] ratio,
Only in pb/tb: tce_bench_pkg.sv.orig
diff -ru a/tb/tce_test_pkg.sv b/tb/tce_test_pkg.sv
--- a/tb/tce_test_pkg.sv
+++ b/tb/tce_test_pkg.sv
@@ -42,6 +42,7 @@
     bit [63:0]           known_entry [int];
     longint              arm_latency;
     bit                  verbose;
+    bit [63:0]           status_reads [$];
 
     function new(virtual tce_bench_if vif, tce_axi_state axi, tce_ring_state ring,
                  tce_trace_state trace, string test_name);
@@ -267,6 +268,7 @@
       give_up = $realtime + timeout_ns;
       forever begin
         read_ok(REG_STATUS, status);
+        status_reads.push_back(status);
         if (state_of(status) == wanted)
           return;
         if ($realtime > give_up) begin
@@ -277,10 +279,22 @@
       end
     endtask
 
+    // STATUS bits 35:34, as {Paused, Decimated}
+    function void check_loss(bit [63:0] status, bit [1:0] wanted, string when);
+      if (status[35:34] != wanted)
+        fail($sformatf("STATUS %h %s: Paused %0b Decimated %0b, expected %0b %0b (interface specification 3.3)",
+                       status, when, status[35], status[34], wanted[1], wanted[0]));
+    endfunction
+
+    task expect_loss(bit [1:0] wanted, string when, output bit [63:0] status);
+      read_ok(REG_STATUS, status);
+      check_loss(status, wanted, when);
+    endtask
+
     task learn_depth();
       bit [63:0] id;
       read_ok(REG_ID, id);
-      if (id[63:32] != 32'h54434531 || id[31:16] != 16'd0 || id[7:0] != 8'd1)
+      if (id[63:32] != 32'h54434531 || id[31:16] != 16'd0 || id[7:0] != 8'd2)
         fail($sformatf("ID reads %h", id));
       depth = int'(id[15:8]);
       if (depth < 4 || depth > 12) begin
@@ -362,6 +376,7 @@
       bit [63:0] status;
       arm(capture);
       wait_state(STATE_ARMED, 20000.0, status);
+      check_loss(status, 2'b00, $sformatf("in ARMED after the arm of %s", capture.name()));
     endtask
 
     // Trigger on the sample taken a number of cycles from now
@@ -394,13 +409,30 @@
     // an ordinary capture must end with both flags clear.
     task finish_capture(tce_capture capture);
       bit [63:0] status;
+      bit [63:0] ending [$];
+      status_reads.delete();
       wait_state(STATE_IDLE, 200000.0, status);
+      ending = status_reads;
       if (status[4:3] != 2'b00)
         fail($sformatf("%s: STATUS %h, the command-ignored or arm-refused flag is set", capture.name(),
                        status));
       complete_capture(capture, int'(status[33:18]));
+      check_capture_loss(capture, ending);
     endtask
 
+    // Every STATUS read in DRAIN, ENDING or IDLE after the stop shows the
+    // loss flags that the stream calls for.
+    function void check_capture_loss(tce_capture capture, bit [63:0] reads [$]);
+      if (capture.errors.size() > 0)
+        return;
+      foreach (reads[i])
+        if (state_of(reads[i]) == STATE_IDLE || state_of(reads[i]) >= STATE_DRAIN)
+          if (reads[i][35:34] != capture.expected_loss()) begin
+            check_loss(reads[i], capture.expected_loss(), $sformatf("at the end of %s", capture.name()));
+            return;
+          end
+    endfunction
+
     task complete_capture(tce_capture capture, int segments);
       bit [63:0] trigger_time;
       bit [63:0] entry;
@@ -507,6 +539,7 @@
       read_ok(REG_RESET_STATUS, value);
       if (value != 64'd0)
         fail($sformatf("RESET_STATUS reads %h after a write of ones", value));
+      expect_loss(2'b00, "after rst_trc_n", value);
     endtask
 
     // ========================================================================
@@ -697,6 +730,7 @@
 
     task run_decimation();
       tce_capture capture;
+      bit [63:0]  status;
       longint     start;
       int         returns;
 
@@ -738,6 +772,14 @@
       if (capture.record_count[KIND_RATIO] + capture.record_count[KIND_RESTART] == 0 ||
           capture.ratio_changes < 2)
         fail("the keep ratio did not return to 1 after the excess ended");
+
+      // Decimated holds in IDLE until rst_trc_n
+      expect_loss(2'b01, "in IDLE after a decimated capture", status);
+      trace.trigger_at = -1;
+      reset_trc(TRC_RESET_NS);
+      wait_out_of_reset();
+      expect_loss(2'b00, "after rst_trc_n", status);
+      write_ok(REG_RESET_STATUS, 64'd1);
     endtask
 
     // ========================================================================
@@ -746,6 +788,7 @@
 
     task run_pause_stall();
       tce_capture capture;
+      bit [63:0]  status;
 
       // Stall, random ready and a stalled end, with decimation off
       configure(BASE_A, 32, 1'b0, 1'b1, 2600);
@@ -772,6 +815,27 @@
       if (capture.record_count[KIND_PAUSE] == 0)
         fail("no pause record while the write port was stalled (block specification 6.5)");
 
+      // Paused holds through a command word ignored whole and a refused arm,
+      // and rst_trc_n clears it
+      command(COMMAND_ARM | COMMAND_STOP | COMMAND_CLEAR);
+      expect_loss(2'b10, "after a command word with arm, stop and clear", status);
+      if (!status[3])
+        fail($sformatf("STATUS %h: a command word with arm and stop must be ignored", status));
+      write_ok(REG_BUFFER_CONFIG, buffer_config(BASE_A, 1));
+      command(COMMAND_ARM);
+      expect_loss(2'b10, "after a refused arm", status);
+      if (state_of(status) != STATE_IDLE || !status[4])
+        fail($sformatf("STATUS %h: arm with one page must be refused", status));
+      // The timestamps start again, so the last trigger time must not match
+      trace.trigger_at = -1;
+      reset_trc(TRC_RESET_NS);
+      wait_out_of_reset();
+      expect_loss(2'b00, "after rst_trc_n", status);
+      if (status[4:3] != 2'b00)
+        fail($sformatf("STATUS %h: rst_trc_n must clear the sticky flags", status));
+      write_ok(REG_RESET_STATUS, 64'd1);
+      wait_noc_clear();
+
       // History drain of 265-bit groups with the write port stalled
       configure(BASE_A, 32, 1'b0, 1'b1, 5);
       capture = new_capture("stalled history drain");
@@ -785,9 +849,98 @@
       repeat (200) @(negedge vif.clk_noc);
       axi.w_hold = 1'b0;
       finish_capture(capture);
+
+      decimated_and_paused();
       check_noc_status();
     endtask
 
+    // Decimation on and the write port held until the engine pauses at a
+    // keep ratio below 1. The ratio cannot return to 1 while the FIFO stays
+    // full, so a stop with the clear bit is seen in a TRIGGERED cycle that
+    // also sets Decimated, and the set must win. Paused was set once, when
+    // the pause began, so the same clear takes it.
+    task decimated_and_paused();
+      tce_capture capture;
+      bit [63:0]  status;
+      int         reads [int];
+      realtime    give_up;
+      longint     words;
+      longint     padding;
+      int         tag;
+
+      configure(BASE_A, 32, 1'b1, 1'b1, 0);
+      capture = new_capture("decimated and paused");
+      capture.history_expected = 128;
+      capture.expect_decimated = 1;
+      capture.expect_paused    = 0;
+      set_traffic_phase("mixed");
+      arm_and_wait(capture);
+      wait_cycles(150);
+      trigger_after(capture, 4);
+      wait_cycles(100);
+      axi.w_hold = 1'b1;
+
+      // Both flags from the read after the one that shows the pause
+      give_up = $realtime + 20000.0;
+      forever begin
+        read_status(status);
+        if (state_of(status) == STATE_TRIGGERED && status[9] && status[8:7] != 2'd0)
+          break;
+        if ($realtime > give_up) begin
+          fail($sformatf("STATUS %h: no pause at a keep ratio below 1 with the write port held", status));
+          break;
+        end
+      end
+      expect_loss(2'b11, "while paused at a keep ratio below 1", status);
+
+      // Stop and clear in one command word
+      tag = ring.post(make_frame(4'd0, OP_WRITE, 1'b0, 1'b0, REG_COMMAND, COMMAND_STOP | COMMAND_CLEAR));
+      while (!ring.access_trc.exists(tag))
+        @(negedge vif.clk_trc);
+      capture.stop_after  = ring.access_trc[tag];
+      capture.stop_before = ring.access_trc[tag] + 80;
+      collect_ok(tag, "stop with the clear bit");
+
+      // One burst at a time, with a STATUS read between them, until IDLE
+      give_up = $realtime + 50000.0;
+      forever begin
+        expect_loss(2'b01, "after a stop with the clear bit at a keep ratio below 1", status);
+        reads[state_of(status)]++;
+        if (state_of(status) == STATE_IDLE || $realtime > give_up)
+          break;
+        words = capture.stream.words.size();
+        axi.w_hold = 1'b0;
+        while (capture.stream.words.size() < words + 16 && $realtime < give_up)
+          @(negedge vif.clk_noc);
+        axi.w_hold = 1'b1;
+      end
+      axi.w_hold = 1'b0;
+      finish_capture(capture);
+
+      // ENDING can pass within one step when the padding is short
+      padding = (capture.end_bits - capture.content_bits) / WORD_BITS;
+      $display("  %s: STATUS reads in DRAIN %0d, ENDING %0d, padding %0d words", capture.name(),
+               reads.exists(STATE_DRAIN) ? reads[STATE_DRAIN] : 0,
+               reads.exists(STATE_ENDING) ? reads[STATE_ENDING] : 0, padding);
+      if (!reads.exists(STATE_DRAIN) || !reads.exists(STATE_IDLE))
+        fail("the loss flags were not read in DRAIN and in IDLE after the stop");
+      if (!reads.exists(STATE_ENDING) && padding >= 48)
+        fail($sformatf("the loss flags were not read in ENDING, with %0d words of padding", padding));
+
+      // A refused arm keeps Decimated, an accepted one clears it
+      write_ok(REG_BUFFER_CONFIG, buffer_config(BASE_A, 1));
+      command(COMMAND_ARM);
+      expect_loss(2'b01, "after a refused arm", status);
+      if (state_of(status) != STATE_IDLE || !status[4])
+        fail($sformatf("STATUS %h: arm with one page must be refused", status));
+      configure(BASE_A, 32, 1'b1, 1'b1, 0);
+      capture = new_capture("armed after a decimated capture");
+      arm_and_wait(capture);
+      command(COMMAND_STOP);
+      wait_state(STATE_IDLE, 2000.0, status);
+      clear_flags();
+    endtask
+
     // ========================================================================
     // axi_errors
     // ========================================================================
@@ -869,6 +1022,7 @@
 
     task run_segments();
       tce_capture capture;
+      bit [63:0]  status;
       real        rates [3];
       realtime    give_up;
 
@@ -908,6 +1062,16 @@
                          capture.boundaries[ratio], ratio));
       $display("  segment restarts at ratios 1, 1/2, 1/4: %0d %0d %0d", capture.boundaries[0],
                capture.boundaries[1], capture.boundaries[2]);
+
+      // A command word ignored whole keeps Decimated, the clear command clears it
+      command(COMMAND_TRIGGER | COMMAND_STOP | COMMAND_CLEAR);
+      expect_loss(2'b01, "after a command word with trigger, stop and clear", status);
+      if (!status[3])
+        fail($sformatf("STATUS %h: a command word with trigger and stop must be ignored", status));
+      clear_flags();
+      expect_loss(2'b00, "after the clear command", status);
+      if (status[4:3] != 2'b00)
+        fail($sformatf("STATUS %h: sticky flags not cleared", status));
     endtask
 
     // ========================================================================
@@ -1218,10 +1382,13 @@
     task arm_behind(tce_capture old, string label);
       tce_capture capture;
       bit [63:0]  status;
+      bit [63:0]  ending [$];
       int         segments;
       int         tag;
 
+      status_reads.delete();
       wait_state(STATE_IDLE, 200000.0, status);
+      ending = status_reads;
       segments = int'(status[33:18]);
       capture = new_capture(label);
       axi.next_owner      = capture.number;
@@ -1236,8 +1403,12 @@
         note("the FIFO was empty before the arm behind the capture");
       else if (state_of(status) != STATE_CLEARING)
         fail($sformatf("STATUS %h: an arm with words still in the FIFO must wait in CLEARING", status));
+      check_loss(status, 2'b00, "after an arm behind a capture that paused");
       axi.w_ready_percent = 100;
       complete_capture(old, segments);
+      check_capture_loss(old, ending);
+      if (old.record_count[KIND_PAUSE] == 0)
+        fail($sformatf("%s: no pause record with the write port held (block specification 6.5)", old.name()));
       wait_state(STATE_ARMED, 20000.0, status);
       trigger_after(capture, 4);
       wait_until_time(capture.trigger_time + capture.stop_count);
Only in pb/tb: tce_test_pkg.sv.orig
