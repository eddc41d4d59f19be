// =============================================================================
// capture_rtl_tb.sv    Capture at eight clock phases, RTL copies
// =============================================================================

`timescale 1ns/1ps

module capture_rtl_tb;

  localparam int  PHASES         = 8;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_START_NS  = 7.0;
  localparam real RESET_NS       = 40.0;

  localparam int  WINDOW_CYCLES  = 3;

  int    setting       = 3;
  int    lead_cycles   = 4;
  int    seed          = 1;
  int    run_ns        = 3000;
  string output_prefix = "capture";

  // ---------------------------------------------------------------------------
  // Periods of the speed grade
  // ---------------------------------------------------------------------------

  real trc_period_ns = 0.0;
  real noc_period_ns = 0.0;
  bit  periods_set   = 1'b0;

  // The high phase is the half period rounded to whole picoseconds
  function automatic real high_ns(input real period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("trc_period_ns=%f", trc_period_ns) || !$value$plusargs("noc_period_ns=%f", noc_period_ns)
        || trc_period_ns <= 0.0 || noc_period_ns <= 0.0)
      $fatal(1, "capture_rtl: +trc_period_ns and +noc_period_ns must give the grade's fast periods");
    $display("capture_rtl: clk_trc %0.3f ns, clk_noc %0.3f ns, clk_ring %0.3f ns, scan_clk %0.3f ns", trc_period_ns,
             noc_period_ns, RING_PERIOD_NS, SCAN_PERIOD_NS);
    periods_set = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Rising edges of each fast clock fall at SCAN_START_NS + offset + n * period.
  // All copies share one offset until test mode, then each takes its own.
  reg  clk_trc [PHASES];
  reg  clk_noc [PHASES];
  reg  clk_ring = 1'b0;
  reg  scan_clk = 1'b0;
  real trc_offset_ns [PHASES];
  real noc_offset_ns [PHASES];

  function automatic real next_rise(input real period_ns, input real offset_ns);
    longint period_ps;
    longint base_ps;
    longint now_ps;
    longint cycles;
    period_ps = longint'(period_ns * 1000.0);
    base_ps   = longint'((SCAN_START_NS + offset_ns) * 1000.0);
    now_ps    = longint'($realtime * 1000.0) + period_ps / 2;
    cycles    = (now_ps > base_ps) ? (now_ps - base_ps + period_ps - 1) / period_ps : 0;
    return (base_ps + cycles * period_ps) / 1000.0;
  endfunction

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_clock
    initial begin
      real rise;
      clk_trc[phase]       = 1'b0;
      trc_offset_ns[phase] = 0.3;
      wait (periods_set);
      forever begin
        rise = next_rise(trc_period_ns, trc_offset_ns[phase]);
        #(rise - $realtime) clk_trc[phase] = 1'b1;
        #(high_ns(trc_period_ns)) clk_trc[phase] = 1'b0;
      end
    end

    initial begin
      real rise;
      clk_noc[phase]       = 1'b0;
      noc_offset_ns[phase] = 0.45;
      wait (periods_set);
      forever begin
        rise = next_rise(noc_period_ns, noc_offset_ns[phase]);
        #(rise - $realtime) clk_noc[phase] = 1'b1;
        #(high_ns(noc_period_ns)) clk_noc[phase] = 1'b0;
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
    #(SCAN_START_NS);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  // Offsets as in the netlist run: eight starts over one scan_clk period that
  // fall on eight distinct phases of each fast clock
  task automatic set_phases;
    for (int phase = 0; phase < PHASES; phase++) begin
      trc_offset_ns[phase] = phase * (SCAN_PERIOD_NS + trc_period_ns) / PHASES + 0.043;
      noc_offset_ns[phase] = phase * (SCAN_PERIOD_NS + noc_period_ns) / PHASES + 0.071;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design copies
  // ---------------------------------------------------------------------------

  reg          rst_trc_n     = 1'b0;
  reg          rst_noc_n     = 1'b0;
  reg          rst_ring_n    = 1'b0;
  reg          scan_mode     = 1'b0;
  reg          scan_en       = 1'b0;

  reg  [3:0]   trc_valid     = 4'd0;
  reg  [255:0] trc_data      = 256'd0;
  reg          trc_trigger   = 1'b0;
  reg          axi_awready   = 1'b0;
  reg          axi_wready    = 1'b0;
  reg          axi_bvalid    = 1'b0;
  reg  [1:0]   axi_bresp     = 2'd0;
  reg  [3:0]   axi_bid       = 4'd0;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data  = 8'd0;

  reg          capture_window = 1'b0;
  int          trc_pulses [PHASES];
  int          noc_pulses [PHASES];
  int          ring_edges [PHASES];
  reg          compare_arrays = 1'b0;
  int          array_differences [PHASES];

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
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
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [15:0]  scan_out;

    scafell_tce dut (
      .clk_trc        (clk_trc[phase]),
      .clk_noc        (clk_noc[phase]),
      .clk_ring       (clk_ring),
      .rst_trc_n      (rst_trc_n),
      .rst_noc_n      (rst_noc_n),
      .rst_ring_n     (rst_ring_n),
      .trc_valid      (trc_valid),
      .trc_data       (trc_data),
      .trc_trigger    (trc_trigger),
      .axi_awvalid    (axi_awvalid),
      .axi_awready    (axi_awready),
      .axi_awaddr     (axi_awaddr),
      .axi_awlen      (axi_awlen),
      .axi_awsize     (axi_awsize),
      .axi_awburst    (axi_awburst),
      .axi_awid       (axi_awid),
      .axi_awcache    (axi_awcache),
      .axi_awprot     (axi_awprot),
      .axi_wvalid     (axi_wvalid),
      .axi_wready     (axi_wready),
      .axi_wdata      (axi_wdata),
      .axi_wstrb      (axi_wstrb),
      .axi_wlast      (axi_wlast),
      .axi_bvalid     (axi_bvalid),
      .axi_bready     (axi_bready),
      .axi_bresp      (axi_bresp),
      .axi_bid        (axi_bid),
      .ring_in_valid  (ring_in_valid),
      .ring_in_data   (ring_in_data),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_clk       (scan_clk),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .scan_in        (16'd0),
      .scan_out       (scan_out)
    );

    // Clock edges in the window
    always @(posedge dut.trc_clock)  if (capture_window) trc_pulses[phase]++;
    always @(posedge dut.noc_clock)  if (capture_window) noc_pulses[phase]++;
    always @(posedge dut.ring_clock) if (capture_window) ring_edges[phase]++;

    // Arrays against copy 0
    always @(posedge compare_arrays) begin
      int count;
      count = 0;
      for (int word = 0; word < 128; word++) begin
        count += (dut.u_capture_ring_0.u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_capture_ring_0.u_ram.u_regfile.memory[word]);
        count += (dut.u_capture_ring_1.u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_capture_ring_1.u_ram.u_regfile.memory[word]);
        count += (dut.u_capture_ring_2.u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_capture_ring_2.u_ram.u_regfile.memory[word]);
        count += (dut.u_capture_ring_3.u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_capture_ring_3.u_ram.u_regfile.memory[word]);
        count += (dut.u_spill_fifo.g_macro[0].u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_spill_fifo.g_macro[0].u_ram.u_regfile.memory[word]);
        count += (dut.u_spill_fifo.g_macro[1].u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_spill_fifo.g_macro[1].u_ram.u_regfile.memory[word]);
        count += (dut.u_spill_fifo.g_macro[2].u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_spill_fifo.g_macro[2].u_ram.u_regfile.memory[word]);
        count += (dut.u_spill_fifo.g_macro[3].u_ram.u_regfile.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_spill_fifo.g_macro[3].u_ram.u_regfile.memory[word]);
      end
      for (int word = 0; word < 256; word++)
        count += (dut.u_index_table.u_ram.u_ram.memory[word]
                  !== capture_rtl_tb.g_phase[0].dut.u_index_table.u_ram.u_ram.memory[word]);
      for (int word = 0; word < 4; word++)
        count += (dut.u_packer.window[word] !== capture_rtl_tb.g_phase[0].dut.u_packer.window[word]);
      for (int word = 0; word < 5; word++)
        count += (dut.u_packer.deadline_end[word] !== capture_rtl_tb.g_phase[0].dut.u_packer.deadline_end[word]);
      for (int word = 0; word < 15; word++)
        count += (dut.u_reg_ring.delay_q[word] !== capture_rtl_tb.g_phase[0].dut.u_reg_ring.delay_q[word]);
      array_differences[phase] = count;
    end
  end

  // ---------------------------------------------------------------------------
  // Functional traffic
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edges of copy 0, whose clocks all copies
  // share until test mode. Test mode holds every input where it stands.
  reg functional = 1'b1;
  int trc_state;
  int noc_state;
  int ring_state;
  int responses_owed = 0;
  int beats          = 0;

  always @(negedge clk_trc[0]) begin
    if (functional && rst_trc_n) begin
      trc_valid   = $random(trc_state);
      trc_trigger = ($random(trc_state) % 97) == 0;
      for (int word = 0; word < 8; word++)
        trc_data[32*word +: 32] = ($random(trc_state) % 5 == 0) ? $random(trc_state) : trc_data[32*word +: 32] + word;
    end
  end

  always @(negedge clk_noc[0]) begin
    if (functional && rst_noc_n) begin
      if (axi_bvalid && g_phase[0].axi_bready)
        responses_owed--;
      if (g_phase[0].axi_wvalid && axi_wready) begin
        beats++;
        if (g_phase[0].axi_wlast)
          responses_owed++;
      end
      axi_awready = ($random(noc_state) % 4) != 0;
      axi_wready  = ($random(noc_state) % 4) != 0;
      axi_bvalid  = responses_owed > 0 && ($random(noc_state) % 2 == 0);
      axi_bresp   = ($random(noc_state) % 16 == 0) ? 2'b10 : 2'b00;
      axi_bid     = 4'h0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam [7:0]  HEADER_WRITE = 8'h10;
  localparam [7:0]  HEADER_READ  = 8'h20;

  localparam [15:0] COMMAND        = 16'h0001;
  localparam [15:0] CAPTURE_CONFIG = 16'h0002;
  localparam [15:0] BUFFER_CONFIG  = 16'h0003;
  localparam [15:0] TEST_CONTROL   = 16'h0004;
  localparam [15:0] STATUS         = 16'h0008;
  localparam [15:0] TRIGGER_TIME   = 16'h0009;
  localparam [15:0] NOC_STATUS     = 16'h000a;

  // The ring tree runs on scan_clk in test mode
  task automatic ring_cycle;
    if (scan_mode)
      @(negedge scan_clk);
    else
      @(negedge clk_ring);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_cycle();
      ring_in_valid = 1'b0;
    end
  endtask

  task automatic ring_frame(input [7:0] header, input [15:0] address, input [63:0] data);
    logic [87:0] frame;
    frame = {data, address[7:0], address[15:8], header};
    for (int position = 0; position < 11; position++) begin
      ring_cycle();
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*position +: 8];
    end
  endtask

  task automatic random_frame;
    case ($unsigned($random(ring_state)) % 5)
      0: ring_frame(HEADER_READ,  NOC_STATUS,    64'd0);
      1: ring_frame(HEADER_READ,  STATUS,        64'd0);
      2: ring_frame(HEADER_READ,  TRIGGER_TIME,  64'd0);
      3: ring_frame(HEADER_WRITE, BUFFER_CONFIG, {16'd0, 8'd3, 28'h0010000, 12'd0});
      4: ring_idle($unsigned($random(ring_state)) % 4);
    endcase
  endtask

  // A capture of a four-page buffer with the trigger pin enabled, then frames
  // on the trc and noc sides
  task automatic ring_traffic;
    ring_idle(4);
    ring_frame(HEADER_WRITE, BUFFER_CONFIG,  {16'd0, 8'd3, 28'h0010000, 12'd0});
    ring_frame(HEADER_WRITE, CAPTURE_CONFIG, {30'd0, 1'b1, 1'($random(ring_state)), 32'd0});
    ring_frame(HEADER_WRITE, TEST_CONTROL,   64'(setting[1:0]));
    ring_idle(4);
    ring_frame(HEADER_WRITE, COMMAND,        64'h1);
    while ($realtime < run_ns)
      random_frame();
    ring_idle(1);
  endtask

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
  // Run
  // ---------------------------------------------------------------------------

  // The RTL has no scan chains, so no scan load can set the state. Eight copies
  // of the design run the same seeded functional traffic from reset with the
  // same clocks: random trace samples and triggers, AXI ready and responses, and
  // register ring frames that configure a capture, set TEST_CONTROL and then
  // read and write registers of the trc and noc sides. Test mode is entered
  // between frames, and the fast clocks of each copy move to their own phase.
  // Shift cycles of the RTL run the functional logic of all three domains on
  // scan_clk, as there is no scan mux. One more ring frame is taken in them, so
  // that its access starts a chosen number of scan_clk cycles before the
  // capture window and the handshakes are in flight when OCC B pulses. After E2
  // every register is dumped for comparison between the copies, and the macro
  // contents and register arrays, which the dump leaves out, are compared here.
  //
  // Not covered on RTL: a random scan load, the shift path, the flops that the
  // layout adds, and states that functional traffic cannot reach. The netlist
  // run covers those with chain loads and unloads.

  initial begin
    int kind;

    void'($value$plusargs("setting=%d", setting));
    void'($value$plusargs("lead_cycles=%d", lead_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_ns=%d", run_ns));
    void'($value$plusargs("output=%s", output_prefix));
    if (setting < 0 || setting > 3 || lead_cycles < 1 || run_ns < 1000)
      $fatal(1, "capture_rtl: bad settings (TEST_CONTROL %0d, %0d lead cycles, %0d ns of traffic)", setting,
             lead_cycles, run_ns);
    trc_state  = seed * 3 + 1;
    noc_state  = seed * 5 + 2;
    ring_state = seed * 7 + 3;

    // Reset and traffic
    #(RESET_NS);
    rst_trc_n  = 1'b1;
    rst_noc_n  = 1'b1;
    rst_ring_n = 1'b1;
    ring_traffic();

    // Test mode between frames. Sixteen shift cycles let the last access end.
    @(negedge scan_clk);
    functional = 1'b0;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    set_phases();
    ring_idle(16);

    // The access of the last frame starts at the shift edge that takes its
    // byte 10, lead_cycles edges before E0. Its register is on the noc side,
    // on both sides or on the trc side.
    kind = 0;
    void'($value$plusargs("frame_kind=%d", kind));
    case (kind)
      0: ring_frame(HEADER_READ,  NOC_STATUS,    64'd0);
      1: ring_frame(HEADER_WRITE, BUFFER_CONFIG, {16'd0, 8'd1, 28'h0020000, 12'd0});
      2: ring_frame(HEADER_READ,  STATUS,        64'd0);
    endcase
    ring_idle(lead_cycles);

    // Capture window from the falling edge after the last shift edge to the falling edge after E2
    for (int phase = 0; phase < PHASES; phase++) begin
      trc_pulses[phase] = 0;
      noc_pulses[phase] = 0;
      ring_edges[phase] = 0;
    end
    scan_en        = 1'b0;
    capture_window = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge scan_clk);
    capture_window = 1'b0;
    scan_en        = 1'b1;

    // State before E3
    #(SCAN_PERIOD_NS / 2.0 - 1.0);
    $dumpfile({output_prefix, ".vcd"});
    $dumpvars(0, capture_rtl_tb);
    compare_arrays = 1'b1;
    #0.1;

    $display("capture_rtl: TEST_CONTROL %b, test mode at %0.3f ns after %0d W beats, access %0d cycles before E0",
             setting[1:0], $realtime, beats, lead_cycles);
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("capture_rtl: phase %0d (clock offsets %0.3f ns and %0.3f ns): trc %0d pulses, noc %0d, ring %0d edges, %0d array words differ",
               phase, trc_offset_ns[phase], noc_offset_ns[phase], trc_pulses[phase], noc_pulses[phase],
               ring_edges[phase], array_differences[phase]);
      check(trc_pulses[phase] == setting[0] + 1, $sformatf("phase %0d: trc pulse count", phase));
      check(noc_pulses[phase] == setting[1] + 1, $sformatf("phase %0d: noc pulse count", phase));
      check(array_differences[phase] == 0, $sformatf("phase %0d: macro words and register arrays as in phase 0",
                                                      phase));
    end
    $display("capture_rtl: state dumped to %0s.vcd", output_prefix);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
