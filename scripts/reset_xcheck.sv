// =============================================================================
// reset_xcheck.sv    Unknown outputs after reset from an all-X start
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  localparam real TRC_RESET_NS   = 40.0;
  localparam real NOC_RESET_NS   = 40.0;
  localparam real RING_RESET_NS  = 30.0;

  // Checking starts at this rising edge of a domain's clock after its reset pin rises
  localparam int  FIRST_CHECKED_EDGE = 4;
  localparam int  REPORTS_PER_ITEM   = 5;

  int check_cycles = 300;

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
      $fatal(1, "reset_xcheck: +trc_period_ns and +noc_period_ns must give the grade's fast periods");
    $display("reset_xcheck: clk_trc %0.3f ns, clk_noc %0.3f ns, clk_ring %0.3f ns, scan_clk %0.3f ns", trc_period_ns,
             noc_period_ns, RING_PERIOD_NS, SCAN_PERIOD_NS);
    periods_set = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The first rising edges are staggered, so that no clock edge meets a reset edge or another clock's edge.
  reg clk_trc  = 1'b0;
  reg clk_noc  = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;

  initial begin
    wait (periods_set);
    #0.3;
    forever begin
      clk_trc = 1'b1;
      #(high_ns(trc_period_ns)) clk_trc = 1'b0;
      #(trc_period_ns - high_ns(trc_period_ns));
    end
  end

  initial begin
    wait (periods_set);
    #0.45;
    forever begin
      clk_noc = 1'b1;
      #(high_ns(noc_period_ns)) clk_noc = 1'b0;
      #(noc_period_ns - high_ns(noc_period_ns));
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
  // Resets at their minimum length
  // ---------------------------------------------------------------------------

  reg rst_trc_n  = 1'b0;
  reg rst_noc_n  = 1'b0;
  reg rst_ring_n = 1'b0;

  initial #(TRC_RESET_NS)  rst_trc_n  = 1'b1;
  initial #(NOC_RESET_NS)  rst_noc_n  = 1'b1;
  initial #(RING_RESET_NS) rst_ring_n = 1'b1;

  int  trc_edges  = 0;
  int  noc_edges  = 0;
  int  ring_edges = 0;
  wire trc_checking  = trc_edges  >= FIRST_CHECKED_EDGE;
  wire noc_checking  = noc_edges  >= FIRST_CHECKED_EDGE;
  wire ring_checking = ring_edges >= FIRST_CHECKED_EDGE;

  always @(posedge clk_trc)  if (rst_trc_n)  trc_edges  <= trc_edges + 1;
  always @(posedge clk_noc)  if (rst_noc_n)  noc_edges  <= noc_edges + 1;
  always @(posedge clk_ring) if (rst_ring_n) ring_edges <= ring_edges + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  reg  [3:0]   trc_valid;
  reg  [255:0] trc_data;
  reg          trc_trigger;

  wire         axi_awvalid;
  reg          axi_awready;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awid;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  reg          axi_wready;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  reg          axi_bvalid;
  wire         axi_bready;
  reg  [1:0]   axi_bresp;
  reg  [3:0]   axi_bid;

  reg          ring_in_valid;
  reg  [7:0]   ring_in_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

  reg          scan_mode = 1'b0;
  reg          scan_en   = 1'b0;
  reg  [15:0]  scan_in   = 16'bx;
  wire [15:0]  scan_out;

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
  // Items and their tally
  // ---------------------------------------------------------------------------

  localparam int AWVALID    = 0;
  localparam int WVALID     = 1;
  localparam int WLAST      = 2;
  localparam int BREADY     = 3;
  localparam int RING_VALID = 4;
  localparam int AW_PAYLOAD = 5;
  localparam int W_PAYLOAD  = 6;
  localparam int RING_DATA  = 7;
  localparam int ITEMS      = 8;

  string item_name [ITEMS] = '{
    "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "ring_out_valid",
    "AW payload while axi_awvalid", "W payload while axi_wvalid",
    "ring_out_data while ring_out_valid"
  };
  int samples [ITEMS];
  int unknowns[ITEMS];

  task automatic sample(input int item, input bit unknown, input string value);
    samples[item]++;
    if (unknown) begin
      unknowns[item]++;
      if (unknowns[item] <= REPORTS_PER_ITEM)
        $error("%t: %s is unknown (%s)", $realtime, item_name[item], value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Trace port
  // ---------------------------------------------------------------------------

  // A channel's data is left unknown while its valid bit is low.
  int trc_cycles = 0;

  task automatic drive_trace;
    trc_valid   = 4'($urandom);
    trc_trigger = ($urandom_range(15) == 0);
    for (int channel = 0; channel < 4; channel++)
      trc_data[64*channel +: 64] = trc_valid[channel] ? {$urandom, $urandom} : 64'bx;
  endtask

  initial drive_trace();

  always @(negedge clk_trc) begin
    if (trc_checking)
      trc_cycles++;
    drive_trace();
  end

  // ---------------------------------------------------------------------------
  // AXI slave
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge, so each handshake of the next rising
  // edge is known here from the outputs and the inputs just driven.
  int noc_cycles      = 0;
  int aw_accepted     = 0;
  int w_accepted      = 0;
  int responses_owed  = 0;

  initial begin
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bvalid  = 1'b0;
    axi_bresp   = 2'bx;
    axi_bid     = 4'bx;
  end

  always @(negedge clk_noc) begin
    if (noc_checking) begin
      noc_cycles++;
      sample(AWVALID, $isunknown(axi_awvalid), $sformatf("%b", axi_awvalid));
      sample(WVALID,  $isunknown(axi_wvalid),  $sformatf("%b", axi_wvalid));
      sample(WLAST,   $isunknown(axi_wlast),   $sformatf("%b", axi_wlast));
      sample(BREADY,  $isunknown(axi_bready),  $sformatf("%b", axi_bready));
      if (axi_awvalid === 1'b1)
        sample(AW_PAYLOAD,
               $isunknown({axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot}),
               $sformatf("addr %h len %h size %h burst %h id %h cache %h prot %h", axi_awaddr, axi_awlen,
                         axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot));
      if (axi_wvalid === 1'b1)
        sample(W_PAYLOAD, $isunknown({axi_wdata, axi_wstrb}),
               $sformatf("strb %h data %h", axi_wstrb, axi_wdata));
    end

    axi_awready = ($urandom_range(3) != 0);
    axi_wready  = ($urandom_range(3) != 0);

    axi_bvalid = rst_noc_n && responses_owed > 0;
    axi_bresp  = axi_bvalid ? 2'b00 : 2'bx;
    axi_bid    = axi_bvalid ? 4'h0 : 4'bx;
    if (axi_bvalid && axi_bready === 1'b1)
      responses_owed--;

    if (axi_awvalid === 1'b1 && axi_awready)
      aw_accepted++;
    if (axi_wvalid === 1'b1 && axi_wready) begin
      w_accepted++;
      if (axi_wlast === 1'b1)
        responses_owed++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam [7:0]  HEADER_WRITE = 8'h10;
  localparam [7:0]  HEADER_READ  = 8'h20;

  localparam [15:0] ID             = 16'h0000;
  localparam [15:0] COMMAND        = 16'h0001;
  localparam [15:0] CAPTURE_CONFIG = 16'h0002;
  localparam [15:0] BUFFER_CONFIG  = 16'h0003;
  localparam [15:0] STATUS         = 16'h0008;
  localparam [15:0] NOC_STATUS     = 16'h000a;

  int ring_cycles = 0;
  int ring_bytes  = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'bx;
  end

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'bx;
    end
  endtask

  task automatic ring_frame(input [7:0] header, input [15:0] address, input [63:0] data);
    logic [87:0] frame;
    frame = {data, address[7:0], address[15:8], header};
    for (int position = 0; position < 11; position++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*position +: 8];
    end
    ring_idle(2);
  endtask

  // A short capture: two pages at 0x10000000, 64 live cycles, then the
  // history drain and the padded segment, which leave as AXI bursts.
  initial begin
    wait (ring_checking);
    ring_idle(4);
    ring_frame(HEADER_READ,  ID,             64'd0);
    ring_frame(HEADER_WRITE, BUFFER_CONFIG,  {16'd0, 8'd1, 28'h0010000, 12'd0});
    ring_frame(HEADER_WRITE, CAPTURE_CONFIG, {30'd0, 1'b0, 1'b0, 32'd64});
    ring_idle(4);
    ring_frame(HEADER_WRITE, COMMAND,        64'h1);
    ring_idle(8);
    ring_frame(HEADER_WRITE, COMMAND,        64'h2);
    ring_idle(40);
    ring_frame(HEADER_READ,  STATUS,         64'd0);
    ring_frame(HEADER_READ,  NOC_STATUS,     64'd0);
  end

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_cycles++;
      sample(RING_VALID, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        sample(RING_DATA, $isunknown(ring_out_data), $sformatf("%b", ring_out_data));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // An empty payload item means its valid never rose, so nothing was checked
  // there and the run fails.
  initial begin
    int passed;
    int failed;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", check_cycles));
    fork
      wait (ring_cycles >= check_cycles && noc_cycles >= check_cycles && trc_cycles >= check_cycles);
      begin
        #(20.0 * RING_PERIOD_NS * check_cycles);
        $error("time-out: ring %0d, noc %0d, trc %0d cycles checked", ring_cycles, noc_cycles, trc_cycles);
      end
    join_any

    $display("reset_xcheck: cycles checked: trc %0d, noc %0d, ring %0d", trc_cycles, noc_cycles, ring_cycles);
    $display("reset_xcheck: transfers: %0d AW, %0d W beats, %0d ring bytes", aw_accepted, w_accepted, ring_bytes);
    $display("reset_xcheck: %8s %8s  %s", "samples", "unknown", "item");
    passed = 0;
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      $display("reset_xcheck: %8d %8d  %s", samples[item], unknowns[item], item_name[item]);
      if (samples[item] > 0 && unknowns[item] == 0) begin
        passed++;
      end else begin
        failed++;
        if (samples[item] == 0)
          $error("%s was never sampled", item_name[item]);
      end
    end
    if (ring_cycles < check_cycles || noc_cycles < check_cycles || trc_cycles < check_cycles)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
