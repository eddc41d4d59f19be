// =============================================================================
// scafell_tce_tb.sv    Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module scafell_tce_tb;

  import tce_model_pkg::*;
  import tce_bench_pkg::*;
  import tce_test_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  tce_bench_if bus ();

  real trc_period_ns = 1.0;
  real noc_period_ns = 1.25;

  initial begin
    bus.clk_trc         = 1'b0;
    bus.clk_noc         = 1'b0;
    bus.clk_ring        = 1'b0;
    bus.rst_trc_n       = 1'b0;
    bus.rst_noc_n       = 1'b0;
    bus.rst_ring_n      = 1'b0;
    bus.scan_clk        = 1'b0;
    bus.scan_mode       = 1'b0;
    bus.scan_en         = 1'b0;
    bus.scan_clock_on   = 1'b0;
    bus.trc_frozen      = 1'b0;
    bus.ring_frozen     = 1'b0;
    bus.trc_rise_edges  = 0;
    bus.noc_rise_edges  = 0;
    bus.ring_rise_edges = 0;
    bus.rise_gap_min    = '{default: 0};
    bus.rise_gap_max    = '{default: 0};
  end

  // Whole ps of a time in ns
  function automatic longint ps_of(real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  // A period of an odd number of ps is low one step longer than high, so
  // that every period is exact.
  function automatic real high_ns(longint period_ps);
    return real'(period_ps / 2) / 1000.0;
  endfunction

  function automatic real low_ns(longint period_ps);
    return real'(period_ps - period_ps / 2) / 1000.0;
  endfunction

  // First edges are offset so that no two clocks rise together at the base
  // grade's periods. clk_noc starts 0.226 ns before clk_trc, so that the two
  // rise at least 2 ps apart at every pair of the period sweep but those
  // with clk_trc at 0.909 ns, whose periods have no common factor.
  initial begin
    void'($value$plusargs("period_ns=%f", trc_period_ns));
    bus.trc_given_ns  = trc_period_ns;
    bus.trc_period_ps = ps_of(trc_period_ns);
    bus.trc_period_ns = real'(bus.trc_period_ps) / 1000.0;
    #0.5;
    forever begin
      bus.trc_rise_ns = $realtime;
      bus.clk_trc = 1'b1;
      #(high_ns(bus.trc_period_ps));
      bus.clk_trc = 1'b0;
      #(low_ns(bus.trc_period_ps));
    end
  end

  initial begin
    void'($value$plusargs("noc_period_ns=%f", noc_period_ns));
    bus.noc_given_ns  = noc_period_ns;
    bus.noc_period_ps = ps_of(noc_period_ns);
    bus.noc_period_ns = real'(bus.noc_period_ps) / 1000.0;
    u_axi.state.noc_period_ns = bus.noc_period_ns;
    #0.274;
    forever begin
      bus.noc_rise_ns = $realtime;
      bus.clk_noc = 1'b1;
      #(high_ns(bus.noc_period_ps));
      bus.clk_noc = 1'b0;
      #(low_ns(bus.noc_period_ps));
    end
  end

  initial begin
    bus.ring_period_ps = ps_of(RING_PERIOD_NS);
    bus.ring_period_ns = RING_PERIOD_NS;
    #0.7;
    forever begin
      bus.clk_ring = 1'b1;
      #(high_ns(bus.ring_period_ps));
      bus.clk_ring = 1'b0;
      #(low_ns(bus.ring_period_ps));
    end
  end

  // scan_clk rises 0.1 ns ahead of clk_ring. Both are then low together for
  // most of each ring cycle, where scan_mode can switch the ring's clock mux
  // without a runt pulse.
  initial begin
    bus.scan_period_ps = ps_of(RING_PERIOD_NS);
    #0.6;
    forever begin
      bus.scan_clk = bus.scan_clock_on;
      #(high_ns(bus.scan_period_ps));
      bus.scan_clk = 1'b0;
      #(low_ns(bus.scan_period_ps));
    end
  end

  // Edge counts, and the time between rising edges of each clock
  longint last_rise_ps [4] = '{default: -1};

  function automatic void note_rise(int clock, longint now_ps);
    longint gap;
    if (last_rise_ps[clock] >= 0) begin
      gap = now_ps - last_rise_ps[clock];
      if (bus.rise_gap_min[clock] == 0 || gap < bus.rise_gap_min[clock])
        bus.rise_gap_min[clock] = gap;
      if (gap > bus.rise_gap_max[clock])
        bus.rise_gap_max[clock] = gap;
    end
    last_rise_ps[clock] = now_ps;
  endfunction

  always @(posedge bus.clk_trc) begin
    bus.trc_rise_ps    = ps_of($realtime);
    bus.trc_rise_edges = bus.rst_trc_n ? bus.trc_rise_edges + (bus.trc_frozen ? 0 : 1) : 0;
    note_rise(0, bus.trc_rise_ps);
  end

  always @(posedge bus.clk_noc) begin
    bus.noc_rise_ps    = ps_of($realtime);
    bus.noc_rise_edges = bus.rst_noc_n ? bus.noc_rise_edges + 1 : 0;
    note_rise(1, bus.noc_rise_ps);
  end

  always @(posedge bus.clk_ring) begin
    bus.ring_rise_ps    = ps_of($realtime);
    bus.ring_rise_edges = bus.rst_ring_n ? bus.ring_rise_edges + 1 : 0;
    note_rise(2, bus.ring_rise_ps);
  end

  // scan_clk is stopped between uses, so only rises with the clock on
  // throughout the period between them count.
  always @(posedge bus.scan_clk)
    note_rise(3, ps_of($realtime));

  always @(negedge bus.scan_clock_on)
    last_rise_ps[3] = -1;

  // Timestamp of the sample held in the port register
  longint trc_now;
  assign trc_now = bus.trc_rise_edges - 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // SCAFELL_TCE_H256 builds the bench around the deep-history part. ID bits
  // 17:16 must then read 1, and 0 in the base part.
`ifdef SCAFELL_TCE_H256
  localparam int DEPTH_CODE = 1;
`else
  localparam int DEPTH_CODE = 0;
`endif

  logic [3:0]   trc_valid   = '0;
  logic [255:0] trc_data    = '0;
  logic         trc_trigger = 1'b0;

  wire          axi_awvalid;
  wire          axi_awready;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire  [3:0]   axi_awid;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire          axi_wvalid;
  wire          axi_wready;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_bvalid;
  wire          axi_bready;
  wire  [1:0]   axi_bresp;
  wire  [3:0]   axi_bid;

  wire          ring_in_valid;
  wire  [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

`ifdef SCAFELL_TCE_H256
  scafell_tce_h256 dut (
`else
  scafell_tce dut (
`endif
    .clk_trc        (bus.clk_trc),
    .clk_noc        (bus.clk_noc),
    .clk_ring       (bus.clk_ring),
    .rst_trc_n      (bus.rst_trc_n),
    .rst_noc_n      (bus.rst_noc_n),
    .rst_ring_n     (bus.rst_ring_n),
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
    .scan_clk       (bus.scan_clk),
    .scan_mode      (bus.scan_mode),
    .scan_en        (bus.scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tce_axi_slave u_axi (
    .clk     (bus.clk_noc),
    .rst_n   (bus.rst_noc_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awid    (axi_awid),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .bid     (axi_bid)
  );

  tce_ring_master u_ring (
    .clk       (bus.clk_ring),
    .rst_n     (bus.rst_ring_n),
    .trc_now   (trc_now),
    .frozen    (bus.ring_frozen),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ==========================================================================
  // Trace port
  // ==========================================================================

  int             seed = 1;
  tce_random      random;
  tce_trace_state trace;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    trace  = new(random);
    u_axi.state.random = new(64'(seed) + 64'd101);
  end

  // Each reset of trc starts the timestamps again, so a capture keeps the
  // store of its own epoch, and ring accesses are told apart by epoch.
  always @(negedge bus.rst_trc_n)
    if (trace != null) begin
      trace.store = new();
      trace.pin_flag.reset();
      u_ring.state.trc_epoch++;
    end

  always @(negedge bus.clk_trc) begin
    trace_sample_t sample;
    longint        time_value;
    time_value = trc_now + 1;
    if (trace != null) begin
      sample = trace.traffic.next(time_value);
      if (trace.literal_at.exists(time_value)) begin
        sample.valid = 4'b1111;
        for (int c = 0; c < CHANNELS; c++)
          sample.data[64*c +: 64] = random.next();
      end
      trc_valid   <= sample.valid;
      trc_data    <= sample.data;
      trc_trigger <= trace.trigger_hold || (time_value == trace.trigger_at) ||
                     trace.pulse_at.exists(time_value);
      if (bus.rst_trc_n)
        trace.store.sample[time_value] = sample;
      if (bus.rst_trc_n && time_value >= 1 &&
          (trace.trigger_hold || time_value == trace.trigger_at || trace.pulse_at.exists(time_value)))
        trace.pin_flag.pin(time_value);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    tce_test test;
    string   test_name;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    #0.1;
    test = new(bus, u_axi.state, u_ring.state, trace, test_name, DEPTH_CODE);
    test.run();
  end

endmodule
