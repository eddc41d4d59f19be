// =============================================================================
// capture_netlist_tb.sv    Capture at several clock phases, final netlist
// =============================================================================

`timescale 1ns/1ps

module capture_netlist_tb;

  localparam int  CHAINS         = 16;
  localparam int  MAX_LENGTH     = 2048;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_START_NS  = 7.0;

  localparam int  WINDOW_CYCLES  = 3;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int chain_length [CHAINS];
  int longest           = 0;
  int phases            = 8;
  int settings          = 4'b1111;
  int patterns          = 1;
  int phase_first       = 0;
  int phase_count       = 0;
  int seed              = 1;
  int control_chain     [2];
  int control_position  [2];
  int control_parity    [2];
  string output_prefix  = "capture";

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
      $fatal(1, "capture_netlist: +trc_period_ns and +noc_period_ns must give the grade's fast periods");
    $display("capture_netlist: clk_trc %0.3f ns, clk_noc %0.3f ns, clk_ring %0.3f ns, scan_clk %0.3f ns", trc_period_ns,
             noc_period_ns, RING_PERIOD_NS, SCAN_PERIOD_NS);
    periods_set = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Rising edges of each fast clock fall at SCAN_START_NS + offset + n * period, so the
  // offset is the phase to scan_clk. A new offset takes effect at the next rising edge,
  // which only lengthens one low phase.
  reg  clk_trc  = 1'b0;
  reg  clk_noc  = 1'b0;
  reg  clk_ring = 1'b0;
  reg  scan_clk = 1'b0;
  real trc_offset_ns = 0.043;
  real noc_offset_ns = 0.071;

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

  initial begin
    real rise;
    wait (periods_set);
    forever begin
      rise = next_rise(trc_period_ns, trc_offset_ns);
      #(rise - $realtime) clk_trc = 1'b1;
      #(high_ns(trc_period_ns)) clk_trc = 1'b0;
    end
  end

  initial begin
    real rise;
    wait (periods_set);
    forever begin
      rise = next_rise(noc_period_ns, noc_offset_ns);
      #(rise - $realtime) clk_noc = 1'b1;
      #(high_ns(noc_period_ns)) clk_noc = 1'b0;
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

  // Offsets of phase k step by a scan_clk period plus a fast period, both over the
  // phase count, so that the eight starts cover one scan_clk period and eight
  // distinct phases of each fast clock. The small extra keeps fast edges off scan_clk edges.
  task automatic set_phase(input int phase);
    trc_offset_ns = phase * (SCAN_PERIOD_NS + trc_period_ns) / phases + 0.043;
    noc_offset_ns = phase * (SCAN_PERIOD_NS + noc_period_ns) / phases + 0.071;
  endtask

  // ---------------------------------------------------------------------------
  // Design in test mode
  // ---------------------------------------------------------------------------

  reg          rst_trc_n     = 1'b1;
  reg          rst_noc_n     = 1'b1;
  reg          rst_ring_n    = 1'b1;
  reg          scan_mode     = 1'b1;
  reg          scan_en       = 1'b1;
  reg  [15:0]  scan_in       = 16'd0;
  wire [15:0]  scan_out;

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

  scafell_tce dut (
    .clk_trc        (clk_trc),
    .clk_noc        (clk_noc),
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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock pulses in the window
  // ---------------------------------------------------------------------------

  wire occ_clk_trc = dut.\u_occ_trc.u_clock_or .Y;
  wire occ_clk_noc = dut.\u_occ_noc.u_clock_or .Y;
  wire ring_clk    = dut.\u_ring_clock_mux.u_mux .Y;

  reg  window = 1'b0;
  int  trc_pulses;
  int  noc_pulses;
  int  ring_edges;

  always @(posedge occ_clk_trc) if (window) trc_pulses++;
  always @(posedge occ_clk_noc) if (window) noc_pulses++;
  always @(posedge ring_clk)    if (window) ring_edges++;

  // ---------------------------------------------------------------------------
  // Macro contents
  // ---------------------------------------------------------------------------

  // Every capture starts from the same macro contents. The shift clocks the
  // macros with whatever the chains hold, so the contents and read registers
  // are written again after each load.
  task automatic load_macros(input int load);
    int state;
    state = seed * 1000 + load;
    for (int word = 0; word < 128; word++) begin
      dut.\u_capture_ring_0.u_ram.u_regfile .memory[word]     = {$random(state), $random(state)};
      dut.\u_capture_ring_1.u_ram.u_regfile .memory[word]     = {$random(state), $random(state)};
      dut.\u_capture_ring_2.u_ram.u_regfile .memory[word]     = {$random(state), $random(state)};
      dut.\u_capture_ring_3.u_ram.u_regfile .memory[word]     = {$random(state), $random(state)};
      dut.\u_spill_fifo.g_macro[0].u_ram.u_regfile .memory[word] = {$random(state), $random(state)};
      dut.\u_spill_fifo.g_macro[1].u_ram.u_regfile .memory[word] = {$random(state), $random(state)};
      dut.\u_spill_fifo.g_macro[2].u_ram.u_regfile .memory[word] = {$random(state), $random(state)};
      dut.\u_spill_fifo.g_macro[3].u_ram.u_regfile .memory[word] = {$random(state), $random(state)};
    end
    for (int word = 0; word < 256; word++)
      dut.\u_index_table.u_ram.u_ram .memory[word] = {$random(state), $random(state)};
    dut.\u_capture_ring_0.u_ram.u_regfile .rdata_out     = {$random(state), $random(state)};
    dut.\u_capture_ring_1.u_ram.u_regfile .rdata_out     = {$random(state), $random(state)};
    dut.\u_capture_ring_2.u_ram.u_regfile .rdata_out     = {$random(state), $random(state)};
    dut.\u_capture_ring_3.u_ram.u_regfile .rdata_out     = {$random(state), $random(state)};
    dut.\u_spill_fifo.g_macro[0].u_ram.u_regfile .rdata_out = {$random(state), $random(state)};
    dut.\u_spill_fifo.g_macro[1].u_ram.u_regfile .rdata_out = {$random(state), $random(state)};
    dut.\u_spill_fifo.g_macro[2].u_ram.u_regfile .rdata_out = {$random(state), $random(state)};
    dut.\u_spill_fifo.g_macro[3].u_ram.u_regfile .rdata_out = {$random(state), $random(state)};
    dut.\u_index_table.u_ram.u_ram .rd_out               = {$random(state), $random(state)};
  endtask

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // scan_in bit of each chain and shift cycle. The two TEST_CONTROL flops get
  // the setting, so the pulse counts come from the load as in a pattern set.
  reg load_bits   [CHAINS][MAX_LENGTH];
  reg unload_bits [CHAINS][MAX_LENGTH];

  task automatic make_pattern(input int setting, input int load);
    int state;
    int cycle;
    state = seed * 7919 + load;
    for (int chain = 0; chain < CHAINS; chain++)
      for (cycle = 0; cycle < longest; cycle++)
        load_bits[chain][cycle] = $random(state);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      cycle = longest - 1 - control_position[bit_index];
      load_bits[control_chain[bit_index]][cycle] = setting[bit_index] ^ control_parity[bit_index];
    end

    // Inputs held through the load, the capture and the unload
    trc_valid    = $random(state);
    for (int word = 0; word < 8; word++)
      trc_data[32*word +: 32] = $random(state);
    trc_trigger  = $random(state);
    axi_awready  = $random(state);
    axi_wready   = $random(state);
    axi_bvalid   = $random(state);
    axi_bresp    = $random(state);
    axi_bid      = $random(state);
    ring_in_data = $random(state);
  endtask

  // ---------------------------------------------------------------------------
  // Shift, capture and unload
  // ---------------------------------------------------------------------------

  // Chain c takes its bits in the last chain_length[c] cycles of a load. Its
  // unload bit k is read in the low phase before shift edge k.
  task automatic shift(input bit load);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_length[chain])
          unload_bits[chain][cycle] = scan_out[chain];
        scan_in[chain] = load ? load_bits[chain][cycle] : 1'b0;
      end
      @(negedge scan_clk);
    end
  endtask

  int unload_handle;

  task automatic write_unload(input int load, input int phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(unload_handle, "unload %0d %0d %0d ", load, phase, chain);
      for (int cycle = 0; cycle < chain_length[chain]; cycle++)
        $fwrite(unload_handle, "%b", unload_bits[chain][cycle]);
      $fwrite(unload_handle, "\n");
    end
  endtask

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

  // scan_en falls in the low phase after the last shift edge and rises in the
  // low phase after E2, so E0, E1 and E2 see it low.
  task automatic capture(input int setting, input int load, input int phase);
    trc_pulses = 0;
    noc_pulses = 0;
    ring_edges = 0;
    scan_en    = 1'b0;
    window     = 1'b1;
    load_macros(load);
    repeat (WINDOW_CYCLES) @(negedge scan_clk);
    window  = 1'b0;
    scan_en = 1'b1;
    $display("capture_netlist: load %0d, TEST_CONTROL %b, phase %0d (clock offsets %0.3f ns and %0.3f ns): occ_trc %0d pulses, occ_noc %0d, ring tree %0d edges",
             load, setting[1:0], phase, trc_offset_ns, noc_offset_ns, trc_pulses, noc_pulses, ring_edges);
    check(trc_pulses == setting[0] + 1, $sformatf("load %0d phase %0d: occ_trc pulse count %0d", load, phase,
                                                   trc_pulses));
    check(noc_pulses == setting[1] + 1, $sformatf("load %0d phase %0d: occ_noc pulse count %0d", load, phase,
                                                   noc_pulses));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string name;
    int    value;
    int    missing;
    int    last_load;
    int    last_phase;

    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      chain_length[chain] = value;
      if (chain_length[chain] < 1)
        missing++;
      else if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      value = -1;
      name  = $sformatf("test_control_chain_%0d=%%d", bit_index);
      void'($value$plusargs(name, value));
      control_chain[bit_index] = value;
      value = -1;
      name  = $sformatf("test_control_position_%0d=%%d", bit_index);
      void'($value$plusargs(name, value));
      control_position[bit_index] = value;
      value = -1;
      name  = $sformatf("test_control_parity_%0d=%%d", bit_index);
      void'($value$plusargs(name, value));
      control_parity[bit_index] = value;
      if (control_chain[bit_index] < 0 || control_chain[bit_index] >= CHAINS || control_parity[bit_index] < 0
          || control_position[bit_index] < 0 || control_position[bit_index] >= chain_length[control_chain[bit_index]])
        missing++;
    end
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("settings=%d", settings));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_count=%d", phase_count));
    void'($value$plusargs("output=%s", output_prefix));
    if (phase_count == 0)
      phase_count = phases - phase_first;
    if (missing > 0 || longest > MAX_LENGTH || phases < 1 || patterns < 1 || settings < 1 || settings > 15
        || phase_first < 0 || phase_count < 1 || phase_first + phase_count > phases)
      $fatal(1, "capture_netlist: bad settings (%0d chain lengths or TEST_CONTROL places missing, %0d phases, %0d patterns, settings %b)",
             missing, phases, patterns, settings);
    unload_handle = $fopen({output_prefix, ".unload"}, "w");
    if (unload_handle == 0)
      $fatal(1, "capture_netlist: cannot write %0s.unload", output_prefix);

    // Load number 4 p + s holds pattern p with TEST_CONTROL s. Each capture is
    // unloaded while the next load shifts in.
    @(negedge scan_clk);
    repeat (4) @(negedge scan_clk);
    last_load  = -1;
    last_phase = -1;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int setting = 0; setting < 4; setting++) begin
        if (!settings[setting])
          continue;
        make_pattern(setting, 4 * pattern + setting);
        for (int phase = phase_first; phase < phase_first + phase_count; phase++) begin
          set_phase(phase);
          shift(1'b1);
          if (last_load >= 0)
            write_unload(last_load, last_phase);
          capture(setting, 4 * pattern + setting, phase);
          last_load  = 4 * pattern + setting;
          last_phase = phase;
        end
      end
    end
    shift(1'b0);
    write_unload(last_load, last_phase);
    $fclose(unload_handle);

    $display("capture_netlist: unloads written to %0s.unload", output_prefix);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
