// =============================================================================
// scan_shift_tb.sv    Shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS         = 16;
  localparam int  MAX_CYCLES     = 16384;
  localparam real SCAN_PERIOD_NS = 10.0;

  int chain_length [CHAINS];
  int pattern_bits = 64;
  int seed         = 1;
  int longest      = 0;
  int cycles;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  // Functional clocks stay low and reset pins high. Data inputs are left
  // unknown, so a D input that leaks into the shift path shows as X.
  reg          scan_clk   = 1'b0;
  reg          scan_mode  = 1'b1;
  reg          scan_en    = 1'b1;
  reg  [15:0]  scan_in    = 16'bx;
  wire [15:0]  scan_out;

  reg          clk_trc    = 1'b0;
  reg          clk_noc    = 1'b0;
  reg          clk_ring   = 1'b0;
  reg          rst_trc_n  = 1'b1;
  reg          rst_noc_n  = 1'b1;
  reg          rst_ring_n = 1'b1;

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
    .trc_valid      (4'bx),
    .trc_data       (256'bx),
    .trc_trigger    (1'bx),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'bx),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'bx),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'bx),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'bx),
    .axi_bid        (4'bx),
    .ring_in_valid  (1'bx),
    .ring_in_data   (8'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Bit k of a chain enters before rising edge k and leaves after edge
  // k + length - 1, inverted once by each flop, since SDFH has only QN.
  // It is read in the low phase before edge k + length.
  reg sent [CHAINS][MAX_CYCLES];
  int mismatches  [CHAINS];
  int first_wrong [CHAINS];
  int checked     [CHAINS];

  initial begin
    string name;
    int    length;
    int    missing;
    int    passed;
    int    failed;
    int    age;
    logic  expected;

    // Chain lengths
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      length = 0;
      void'($value$plusargs(name, length));
      chain_length[chain] = length;
      if (length < 1) begin
        $error("no length for chain %0d", chain);
        missing++;
      end else if (length > longest) begin
        longest = length;
      end
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + pattern_bits;
    if (missing > 0 || pattern_bits < 16 || cycles > MAX_CYCLES)
      $fatal(1, "scan_shift: bad settings (%0d chain lengths missing, %0d pattern bits, %0d cycles)",
             missing, pattern_bits, cycles);
    void'($urandom(seed));

    // Shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]  = 0;
      first_wrong[chain] = -1;
      checked[chain]     = 0;
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        age = cycle - chain_length[chain];
        if (age >= 0 && age < pattern_bits) begin
          expected = sent[chain][age] ^ chain_length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
              $error("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        if (cycle < cycles) begin
          sent[chain][cycle] = $urandom_range(1);
          scan_in[chain]     = sent[chain][cycle];
        end
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    $display("scan_shift: %5s %7s %6s %7s %10s %11s", "chain", "length", "parity", "checked", "mismatches", "first wrong");
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: %5d %7d %6d %7d %10d %11d", chain, chain_length[chain], chain_length[chain] % 2,
               checked[chain], mismatches[chain], first_wrong[chain]);
      if (mismatches[chain] == 0 && checked[chain] == pattern_bits)
        passed++;
      else
        failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
