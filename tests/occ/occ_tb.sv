// =============================================================================
// occ_tb.sv    Pulse, phase and window checks on both OCCs
// =============================================================================

`timescale 1ns/1ps

module occ_tb;

  localparam real SCAN_PERIOD_NS = 10.0;

  // ---------------------------------------------------------------------------
  // Periods of the speed grade
  // ---------------------------------------------------------------------------

  real trc_period_ns = 0.0;
  real noc_period_ns = 0.0;
  real runt_trc_ns   = 0.0;
  bit  periods_set   = 1'b0;

  // The high phase is the half period rounded to whole picoseconds and the
  // low phase takes the rest, so the period stays exact at 0.909 ns.
  function automatic real high_ns(input real period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
  endfunction

  // A runt length plants a fault. Every clk_trc high phase in the window of
  // the first capture then lasts that long, and the run must fail.
  initial begin
    if (!$value$plusargs("trc_period_ns=%f", trc_period_ns) || !$value$plusargs("noc_period_ns=%f", noc_period_ns)
        || trc_period_ns <= 0.0 || noc_period_ns <= 0.0)
      $fatal(1, "occ_tb: +trc_period_ns and +noc_period_ns must give the grade's fast periods");
    void'($value$plusargs("runt_trc_ns=%f", runt_trc_ns));
    $display("occ_tb: clk_trc %0.3f ns, clk_noc %0.3f ns, scan_clk %0.3f ns", trc_period_ns, noc_period_ns,
             SCAN_PERIOD_NS);
    if (runt_trc_ns > 0.0)
      $display("occ_tb: planted fault, clk_trc high for %0.3f ns in the window of capture 0", runt_trc_ns);
    periods_set = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  reg  clk_trc  = 1'b0;
  reg  clk_noc  = 1'b0;
  reg  scan_clk = 1'b0;
  real trc_stretch_ns = 0.0;
  real noc_stretch_ns = 0.0;
  bit  trc_runt       = 1'b0;

  // A stretch lengthens one low phase, which moves the fast clock against scan_clk between captures.
  initial begin
    real high;
    wait (periods_set);
    forever begin
      high = trc_runt ? runt_trc_ns : high_ns(trc_period_ns);
      #(trc_period_ns - high) clk_trc = 1'b1;
      #(high) clk_trc = 1'b0;
      if (trc_stretch_ns > 0.0) begin
        #(trc_stretch_ns);
        trc_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    wait (periods_set);
    forever begin
      #(noc_period_ns - high_ns(noc_period_ns)) clk_noc = 1'b1;
      #(high_ns(noc_period_ns)) clk_noc = 1'b0;
      if (noc_stretch_ns > 0.0) begin
        #(noc_stretch_ns);
        noc_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design as connected at the top
  // ---------------------------------------------------------------------------

  reg  scan_mode       = 1'b0;
  reg  scan_en         = 1'b0;
  reg  pulse_count_trc = 1'b0;
  reg  pulse_count_noc = 1'b0;
  wire occ_clk_trc;
  wire occ_clk_noc;
  wire done_trc;
  wire done_noc;

  tce_occ u_occ_trc (
    .fast_clk       (clk_trc),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pulse_count    (pulse_count_trc),
    .external_start (1'b0),
    .start          (1'b0),
    .done           (done_trc),
    .clk_out        (occ_clk_trc)
  );

  tce_occ u_occ_noc (
    .fast_clk       (clk_noc),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pulse_count    (pulse_count_noc),
    .external_start (1'b1),
    .start          (done_trc),
    .done           (done_noc),
    .clk_out        (occ_clk_noc)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  reg capture_window = 1'b0;
  reg checking       = 1'b0;

  occ_clock_monitor #(
    .NAME           ("occ_trc")
  ) u_monitor_trc (
    .clk_out        (occ_clk_trc),
    .fast_clk       (clk_trc),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .capture_window (capture_window),
    .checking       (checking)
  );

  occ_clock_monitor #(
    .NAME           ("occ_noc")
  ) u_monitor_noc (
    .clk_out        (occ_clk_noc),
    .fast_clk       (clk_noc),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .capture_window (capture_window),
    .checking       (checking)
  );

  int  fast_trc_rises = 0;
  int  fast_noc_rises = 0;
  int  scan_rises     = 0;
  real trigger_time   = 0.0;
  real done_trc_time  = 0.0;
  real done_noc_time  = 0.0;

  always @(posedge clk_trc)
    fast_trc_rises++;

  always @(posedge clk_noc)
    fast_noc_rises++;

  always @(posedge scan_clk) begin
    scan_rises++;
    if (capture_window && scan_rises == 1)
      trigger_time = $realtime;
  end

  always @(posedge done_trc)
    done_trc_time = $realtime;

  always @(posedge done_noc)
    done_noc_time = $realtime;

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  int expect_trc_override = -1;
  int expect_noc_override = -1;
  int window_override     = 0;
  int needed_cycles       = 0;
  int capture_index       = 0;

  task automatic shift_cycles(input int cycles);
    int occ_trc_before;
    int occ_noc_before;
    int scan_before;
    occ_trc_before = u_monitor_trc.total_rises;
    occ_noc_before = u_monitor_noc.total_rises;
    scan_before    = scan_rises;
    repeat (cycles) @(negedge scan_clk);
    check(u_monitor_trc.total_rises - occ_trc_before == scan_rises - scan_before,
          $sformatf("occ_trc shift pulses %0d, scan_clk %0d", u_monitor_trc.total_rises - occ_trc_before,
                    scan_rises - scan_before));
    check(u_monitor_noc.total_rises - occ_noc_before == scan_rises - scan_before,
          $sformatf("occ_noc shift pulses %0d, scan_clk %0d", u_monitor_noc.total_rises - occ_noc_before,
                    scan_rises - scan_before));
  endtask

  // Drives scan_en on scan_clk falling edges, so a window of W cycles holds scan_en low over W rising edges.
  task automatic capture(input bit count_trc, input bit count_noc, input int window_cycles, input int shift_before,
                         input real phase_trc_ns, input real phase_noc_ns);
    int  expect_trc;
    int  expect_noc;
    int  cycles;
    real elapsed;
    pulse_count_trc = count_trc;
    pulse_count_noc = count_noc;
    trc_stretch_ns  = phase_trc_ns;
    noc_stretch_ns  = phase_noc_ns;
    shift_cycles(shift_before);

    u_monitor_trc.window_pulses      = 0;
    u_monitor_noc.window_pulses      = 0;
    u_monitor_trc.window_rate_errors = 0;
    u_monitor_noc.window_rate_errors = 0;
    scan_rises     = 0;
    scan_en        = 1'b0;
    capture_window = 1'b1;
    trc_runt       = runt_trc_ns > 0.0 && capture_index == 0;
    @(posedge scan_clk);
    check(done_trc === 1'b0 && done_noc === 1'b0, $sformatf("capture %0d done flags clear at the trigger",
                                                             capture_index));
    repeat (window_cycles) @(negedge scan_clk);
    trc_runt = 1'b0;

    expect_trc = (expect_trc_override >= 0) ? expect_trc_override : count_trc + 1;
    expect_noc = (expect_noc_override >= 0) ? expect_noc_override : count_noc + 1;
    // scan_en may rise on the falling edge after the window's last rising edge once occ_noc is done
    elapsed    = done_noc_time - trigger_time;
    cycles     = $rtoi($floor((elapsed - SCAN_PERIOD_NS / 2.0) / SCAN_PERIOD_NS)) + 2;
    if (done_noc === 1'b1 && cycles > needed_cycles)
      needed_cycles = cycles;
    $display("capture %0d: window %0d, occ_trc %0d of %0d pulses, occ_noc %0d of %0d, trigger to occ_noc done %0.3f ns",
             capture_index, window_cycles, u_monitor_trc.window_pulses, expect_trc, u_monitor_noc.window_pulses,
             expect_noc, elapsed);

    check(u_monitor_trc.window_pulses == expect_trc, $sformatf("capture %0d occ_trc pulse count", capture_index));
    check(u_monitor_noc.window_pulses == expect_noc, $sformatf("capture %0d occ_noc pulse count", capture_index));
    check(u_monitor_trc.window_rate_errors == 0, $sformatf("capture %0d occ_trc full rate", capture_index));
    check(u_monitor_noc.window_rate_errors == 0, $sformatf("capture %0d occ_noc full rate", capture_index));
    check(done_trc === 1'b1 && done_noc === 1'b1, $sformatf("capture %0d both done within the window",
                                                             capture_index));
    check(done_trc_time > u_monitor_trc.last_fall && done_noc_time > u_monitor_noc.last_fall,
          $sformatf("capture %0d done after the last pulse", capture_index));
    check(u_monitor_noc.first_window_rise > done_trc_time,
          $sformatf("capture %0d occ_noc starts after occ_trc is done", capture_index));

    // Two synchronizer stages and the enable register come before the first pulse
    check(u_monitor_trc.first_window_rise - trigger_time > 3.0 * trc_period_ns,
          $sformatf("capture %0d occ_trc waits for its synchronizer", capture_index));
    check(u_monitor_noc.first_window_rise - done_trc_time > 3.0 * noc_period_ns,
          $sformatf("capture %0d occ_noc waits for its synchronizer", capture_index));

    scan_en        = 1'b1;
    capture_window = 1'b0;
    capture_index++;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int func_trc_before;
    int func_noc_before;
    int fast_trc_before;
    int fast_noc_before;
    int applied_window;

    void'($value$plusargs("expect_pulses_trc=%d", expect_trc_override));
    void'($value$plusargs("expect_pulses_noc=%d", expect_noc_override));
    void'($value$plusargs("window_cycles=%d", window_override));

    // functional mode
    wait (periods_set);
    u_monitor_trc.fast_period_ns = trc_period_ns;
    u_monitor_noc.fast_period_ns = noc_period_ns;
    #1;
    checking = 1'b1;
    @(negedge scan_clk);
    func_trc_before = u_monitor_trc.total_rises;
    func_noc_before = u_monitor_noc.total_rises;
    fast_trc_before = fast_trc_rises;
    fast_noc_before = fast_noc_rises;
    repeat (4) @(negedge scan_clk);
    check(u_monitor_trc.total_rises - func_trc_before == fast_trc_rises - fast_trc_before,
          "occ_trc passes clk_trc in functional mode");
    check(u_monitor_noc.total_rises - func_noc_before == fast_noc_rises - fast_noc_before,
          "occ_noc passes clk_noc in functional mode");
    check(done_trc === 1'b0 && done_noc === 1'b0, "done flags low in functional mode");

    // shift
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    shift_cycles(4);

    // window measured with a wide window over many clock phases
    for (int phase = 0; phase < 8; phase++) begin
      for (int combination = 0; combination < 4; combination++) begin
        capture(combination[0], combination[1], 4, 3, 0.37, 0.29);
      end
    end

    // every combination again with the measured window
    applied_window = (window_override > 0) ? window_override : needed_cycles;
    for (int phase = 0; phase < 4; phase++) begin
      for (int combination = 0; combination < 4; combination++) begin
        capture(combination[0], combination[1], applied_window, 3, 0.53, 0.41);
      end
    end

    // back-to-back captures with one shift cycle between them
    for (int combination = 0; combination < 4; combination++) begin
      capture(combination[0], combination[1], applied_window, 1, 0.61, 0.17);
    end

    shift_cycles(3);

    // Leaving scan mode is a static mode change and may cut the next fast phase, so it is not judged.
    checking  = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    @(negedge scan_clk);
    checking  = 1'b1;
    func_trc_before = u_monitor_trc.total_rises;
    func_noc_before = u_monitor_noc.total_rises;
    fast_trc_before = fast_trc_rises;
    fast_noc_before = fast_noc_rises;
    repeat (2) @(negedge scan_clk);
    check(u_monitor_trc.total_rises - func_trc_before == fast_trc_rises - fast_trc_before,
          "occ_trc passes clk_trc after scan");
    check(u_monitor_noc.total_rises - func_noc_before == fast_noc_rises - fast_noc_before,
          "occ_noc passes clk_noc after scan");

    // phase summary
    check(u_monitor_trc.phase_errors == 0 && u_monitor_noc.phase_errors == 0, "no phase under half a fast period");
    check(u_monitor_trc.alignment_errors == 0 && u_monitor_noc.alignment_errors == 0,
          "every edge on the selected clock");
    check(u_monitor_trc.unknown_errors == 0 && u_monitor_noc.unknown_errors == 0, "no unknown clock");
    check(needed_cycles > 0, "scan_en window measured");

    $display("occ_trc shortest phases: high %0.3f ns, low %0.3f ns, low into capture %0.3f ns, low out of capture %0.3f ns, high at a switch %0.3f ns",
             u_monitor_trc.min_high, u_monitor_trc.min_low, u_monitor_trc.min_low_into_capture,
             u_monitor_trc.min_low_out_capture, u_monitor_trc.min_high_at_switch);
    $display("occ_noc shortest phases: high %0.3f ns, low %0.3f ns, low into capture %0.3f ns, low out of capture %0.3f ns, high at a switch %0.3f ns",
             u_monitor_noc.min_high, u_monitor_noc.min_low, u_monitor_noc.min_low_into_capture,
             u_monitor_noc.min_low_out_capture, u_monitor_noc.min_high_at_switch);
    $display("FIGURE occ_capture_scan_cycles %0d", needed_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #50000;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
