// =============================================================================
// occ_netlist_tb.sv    OCC pulse checks on the flat final netlist
// =============================================================================

`timescale 1ns/1ps

module occ_netlist_tb;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_NS       = 40.0;

  localparam int  WINDOW_CYCLES  = 3;
  localparam int  RING_CHAIN     = 15;

  // ---------------------------------------------------------------------------
  // Periods of the speed grade
  // ---------------------------------------------------------------------------

  real trc_period_ns       = 0.0;
  real noc_period_ns       = 0.0;
  real trc_drive_period_ns = 0.0;
  real noc_drive_period_ns = 0.0;
  bit  periods_set         = 1'b0;

  // The high phase is the half period rounded to whole picoseconds and the
  // low phase takes the rest, so the period stays exact at 0.909 ns.
  function automatic real high_ns(input real period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
  endfunction

  // The pins are driven at the grade's periods. Other driven periods are a
  // planted fault, which the checks at the grade's periods must catch.
  initial begin
    if (!$value$plusargs("trc_period_ns=%f", trc_period_ns) || !$value$plusargs("noc_period_ns=%f", noc_period_ns)
        || trc_period_ns <= 0.0 || noc_period_ns <= 0.0)
      $fatal(1, "occ_netlist_tb: +trc_period_ns and +noc_period_ns must give the grade's fast periods");
    trc_drive_period_ns = trc_period_ns;
    noc_drive_period_ns = noc_period_ns;
    void'($value$plusargs("drive_trc_period_ns=%f", trc_drive_period_ns));
    void'($value$plusargs("drive_noc_period_ns=%f", noc_drive_period_ns));
    $display("occ_netlist_tb: clk_trc %0.3f ns, clk_noc %0.3f ns, clk_ring %0.3f ns, scan_clk %0.3f ns",
             trc_period_ns, noc_period_ns, RING_PERIOD_NS, SCAN_PERIOD_NS);
    if (trc_drive_period_ns != trc_period_ns || noc_drive_period_ns != noc_period_ns)
      $display("occ_netlist_tb: planted fault, pins driven at clk_trc %0.3f ns and clk_noc %0.3f ns",
               trc_drive_period_ns, noc_drive_period_ns);
    periods_set = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Odd start offsets and stretches keep fast clock edges off the scan_clk edges.
  reg  clk_trc  = 1'b0;
  reg  clk_noc  = 1'b0;
  reg  clk_ring = 1'b0;
  reg  scan_clk = 1'b0;
  real trc_stretch_ns = 0.0;
  real noc_stretch_ns = 0.0;

  initial begin
    wait (periods_set);
    #0.3;
    forever begin
      clk_trc = 1'b1;
      #(high_ns(trc_drive_period_ns)) clk_trc = 1'b0;
      #(trc_drive_period_ns - high_ns(trc_drive_period_ns));
      if (trc_stretch_ns > 0.0) begin
        #(trc_stretch_ns);
        trc_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    wait (periods_set);
    #0.45;
    forever begin
      clk_noc = 1'b1;
      #(high_ns(noc_drive_period_ns)) clk_noc = 1'b0;
      #(noc_drive_period_ns - high_ns(noc_drive_period_ns));
      if (noc_stretch_ns > 0.0) begin
        #(noc_stretch_ns);
        noc_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    #3.0;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #7.0;
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  reg          rst_trc_n     = 1'b0;
  reg          rst_noc_n     = 1'b0;
  reg          rst_ring_n    = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data  = 8'd0;
  reg          scan_mode     = 1'b0;
  reg          scan_en       = 1'b0;
  reg  [15:0]  scan_in       = 16'd0;
  wire [15:0]  scan_out;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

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

  scafell_tce dut (
    .clk_trc        (clk_trc),
    .clk_noc        (clk_noc),
    .clk_ring       (clk_ring),
    .rst_trc_n      (rst_trc_n),
    .rst_noc_n      (rst_noc_n),
    .rst_ring_n     (rst_ring_n),
    .trc_valid      (4'd0),
    .trc_data       (256'd0),
    .trc_trigger    (1'b0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'd0),
    .axi_bid        (4'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The OR gate that joins the two clock gates of each OCC drives its tree
  wire occ_clk_trc = dut.\u_occ_trc.u_clock_or .Y;
  wire occ_clk_noc = dut.\u_occ_noc.u_clock_or .Y;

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

  always @(posedge clk_trc)
    fast_trc_rises++;

  always @(posedge clk_noc)
    fast_noc_rises++;

  always @(posedge scan_clk) begin
    scan_rises++;
    if (capture_window && scan_rises == 1)
      trigger_time = $realtime;
  end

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
  // Register ring
  // ---------------------------------------------------------------------------

  localparam [7:0]  HEADER_WRITE = 8'h10;
  localparam [15:0] TEST_CONTROL = 16'h0004;

  int       ring_out_position = 0;
  reg [7:0] ring_out_header   = 8'd0;
  int       ring_out_frames   = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_position == 0) begin
        ring_out_header = ring_out_data;
        ring_out_frames++;
      end
      ring_out_position = (ring_out_position == 10) ? 0 : ring_out_position + 1;
    end else begin
      ring_out_position = 0;
    end
  end

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'd0;
    end
  endtask

  // The header leaves 16 ring cycles after it entered, with the done bit set and the error bit clear.
  task automatic write_test_control(input bit [1:0] value);
    logic [87:0] frame;
    int          frames_before;
    frame         = {62'd0, value, TEST_CONTROL[7:0], TEST_CONTROL[15:8], HEADER_WRITE};
    frames_before = ring_out_frames;
    for (int position = 0; position < 11; position++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*position +: 8];
    end
    ring_idle(20);
    check(ring_out_frames == frames_before + 1 && ring_out_header === (HEADER_WRITE | 8'h80),
          $sformatf("TEST_CONTROL write of %b answered done without error (header %h)", value, ring_out_header));
  endtask

  // ---------------------------------------------------------------------------
  // Shift and capture
  // ---------------------------------------------------------------------------

  int ring_chain_length   = 0;
  int window_cycles       = WINDOW_CYCLES;
  int expect_trc_override = -1;
  int expect_noc_override = -1;
  int capture_index       = 0;
  real longest_trc_ns     = 0.0;
  real longest_noc_ns     = 0.0;

  // The ring chain is fed back from its own output for exactly its length, so
  // TEST_CONTROL and the rest of the ring state return to their places. Every
  // other chain shifts in zeros.
  task automatic shift_cycles(input int cycles);
    int occ_trc_before;
    int occ_noc_before;
    int scan_before;
    occ_trc_before = u_monitor_trc.total_rises;
    occ_noc_before = u_monitor_noc.total_rises;
    scan_before    = scan_rises;
    repeat (cycles) begin
      scan_in                 = 16'd0;
      scan_in[RING_CHAIN]     = scan_out[RING_CHAIN] ^ ring_chain_length[0];
      @(negedge scan_clk);
    end
    check(u_monitor_trc.total_rises - occ_trc_before == scan_rises - scan_before,
          $sformatf("occ_trc shift pulses %0d, scan_clk %0d", u_monitor_trc.total_rises - occ_trc_before,
                    scan_rises - scan_before));
    check(u_monitor_noc.total_rises - occ_noc_before == scan_rises - scan_before,
          $sformatf("occ_noc shift pulses %0d, scan_clk %0d", u_monitor_noc.total_rises - occ_noc_before,
                    scan_rises - scan_before));
  endtask

  // scan_en changes on scan_clk falling edges, so a window of W cycles holds it
  // low over W rising edges, the first of which is the trigger.
  task automatic capture(input bit [1:0] test_control, input real phase_trc_ns, input real phase_noc_ns);
    int  expect_trc;
    int  expect_noc;
    real trc_span;
    real noc_span;
    trc_stretch_ns = phase_trc_ns;
    noc_stretch_ns = phase_noc_ns;
    shift_cycles(ring_chain_length);

    u_monitor_trc.window_pulses      = 0;
    u_monitor_noc.window_pulses      = 0;
    u_monitor_trc.window_rate_errors = 0;
    u_monitor_noc.window_rate_errors = 0;
    scan_rises     = 0;
    scan_en        = 1'b0;
    capture_window = 1'b1;
    @(posedge scan_clk);
    repeat (window_cycles) @(negedge scan_clk);

    expect_trc = (expect_trc_override >= 0) ? expect_trc_override : test_control[0] + 1;
    expect_noc = (expect_noc_override >= 0) ? expect_noc_override : test_control[1] + 1;
    trc_span   = u_monitor_trc.last_fall - trigger_time;
    noc_span   = u_monitor_noc.last_fall - trigger_time;
    if (u_monitor_trc.window_pulses > 0 && trc_span > longest_trc_ns)
      longest_trc_ns = trc_span;
    if (u_monitor_noc.window_pulses > 0 && noc_span > longest_noc_ns)
      longest_noc_ns = noc_span;
    $display("capture %0d: TEST_CONTROL %b, occ_trc %0d of %0d pulses, occ_noc %0d of %0d, trigger to last fall %0.3f ns and %0.3f ns",
             capture_index, test_control, u_monitor_trc.window_pulses, expect_trc, u_monitor_noc.window_pulses,
             expect_noc, trc_span, noc_span);

    check(u_monitor_trc.window_pulses == expect_trc, $sformatf("capture %0d occ_trc pulse count", capture_index));
    check(u_monitor_noc.window_pulses == expect_noc, $sformatf("capture %0d occ_noc pulse count", capture_index));
    check(u_monitor_trc.window_rate_errors == 0, $sformatf("capture %0d occ_trc full rate", capture_index));
    check(u_monitor_noc.window_rate_errors == 0, $sformatf("capture %0d occ_noc full rate", capture_index));
    check(u_monitor_noc.first_window_rise > u_monitor_trc.last_fall,
          $sformatf("capture %0d occ_noc starts after the last occ_trc pulse", capture_index));

    // Two synchronizer stages and the enable register come before the first pulse
    check(u_monitor_trc.first_window_rise - trigger_time > 3.0 * trc_period_ns,
          $sformatf("capture %0d occ_trc waits for its synchronizer", capture_index));
    check(u_monitor_noc.first_window_rise - u_monitor_trc.last_rise > 3.0 * noc_period_ns,
          $sformatf("capture %0d occ_noc waits for the done flag of occ_trc", capture_index));

    scan_en        = 1'b1;
    capture_window = 1'b0;
    capture_index++;
  endtask

  // ---------------------------------------------------------------------------
  // Functional mode
  // ---------------------------------------------------------------------------

  task automatic check_functional(input string when);
    int func_trc_before;
    int func_noc_before;
    int fast_trc_before;
    int fast_noc_before;
    @(negedge scan_clk);
    func_trc_before = u_monitor_trc.total_rises;
    func_noc_before = u_monitor_noc.total_rises;
    fast_trc_before = fast_trc_rises;
    fast_noc_before = fast_noc_rises;
    repeat (2) @(negedge scan_clk);
    check(u_monitor_trc.total_rises - func_trc_before == fast_trc_rises - fast_trc_before,
          $sformatf("occ_trc passes clk_trc %0s", when));
    check(u_monitor_noc.total_rises - func_noc_before == fast_noc_rises - fast_noc_before,
          $sformatf("occ_noc passes clk_noc %0s", when));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int captures_per_setting = 3;

  initial begin
    void'($value$plusargs("ring_chain_length=%d", ring_chain_length));
    void'($value$plusargs("captures=%d", captures_per_setting));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("expect_pulses_trc=%d", expect_trc_override));
    void'($value$plusargs("expect_pulses_noc=%d", expect_noc_override));
    if (ring_chain_length < 1 || captures_per_setting < 1 || window_cycles < 1)
      $fatal(1, "occ_netlist_tb: bad settings (ring chain %0d, %0d captures, window %0d)", ring_chain_length,
             captures_per_setting, window_cycles);

    // Reset in functional mode
    wait (periods_set);
    u_monitor_trc.fast_period_ns = trc_period_ns;
    u_monitor_noc.fast_period_ns = noc_period_ns;
    #(RESET_NS);
    rst_trc_n  = 1'b1;
    rst_noc_n  = 1'b1;
    rst_ring_n = 1'b1;
    ring_idle(8);
    checking = 1'b1;
    check_functional("after reset");

    for (int setting = 0; setting < 4; setting++) begin
      write_test_control(setting[1:0]);
      check_functional($sformatf("with TEST_CONTROL %b", setting[1:0]));

      // Shift, then capture after each load of the ring chain
      @(negedge scan_clk);
      scan_mode = 1'b1;
      scan_en   = 1'b1;
      for (int phase = 0; phase < captures_per_setting; phase++)
        capture(setting[1:0], 0.373, 0.291);

      // A whole turn of the ring chain after the last capture, because a part
      // turn leaves the ring node in a rotated state that can send a frame of
      // its own once functional mode returns.
      shift_cycles(ring_chain_length);

      // Leaving scan mode is a static mode change and may cut the next fast phase, so it is not judged.
      checking  = 1'b0;
      scan_mode = 1'b0;
      scan_en   = 1'b0;
      @(negedge scan_clk);
      checking  = 1'b1;
      check_functional($sformatf("after the captures with TEST_CONTROL %b", setting[1:0]));
    end

    // Phase summary
    check(u_monitor_trc.phase_errors == 0 && u_monitor_noc.phase_errors == 0, "no phase under half a fast period");
    check(u_monitor_trc.alignment_errors == 0 && u_monitor_noc.alignment_errors == 0,
          "every edge on the selected clock");
    check(u_monitor_trc.unknown_errors == 0 && u_monitor_noc.unknown_errors == 0, "no unknown clock");
    check(longest_noc_ns > 0.0 && longest_noc_ns < (window_cycles - 1) * SCAN_PERIOD_NS,
          "last occ_noc pulse before the last rising edge of the window");

    $display("occ_trc shortest phases: high %0.3f ns, low %0.3f ns, low into capture %0.3f ns, low out of capture %0.3f ns, high at a switch %0.3f ns",
             u_monitor_trc.min_high, u_monitor_trc.min_low, u_monitor_trc.min_low_into_capture,
             u_monitor_trc.min_low_out_capture, u_monitor_trc.min_high_at_switch);
    $display("occ_noc shortest phases: high %0.3f ns, low %0.3f ns, low into capture %0.3f ns, low out of capture %0.3f ns, high at a switch %0.3f ns",
             u_monitor_noc.min_high, u_monitor_noc.min_low, u_monitor_noc.min_low_into_capture,
             u_monitor_noc.min_low_out_capture, u_monitor_noc.min_high_at_switch);
    $display("FIGURE occ_netlist_trigger_to_last_trc_pulse_ns %0.3f", longest_trc_ns);
    $display("FIGURE occ_netlist_trigger_to_last_noc_pulse_ns %0.3f", longest_noc_ns);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #1;
    #(4.0 * 1000.0 + 4.0 * (captures_per_setting + 1) * (ring_chain_length + 10) * SCAN_PERIOD_NS + 1.0e5);
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
