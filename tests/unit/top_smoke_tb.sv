// =============================================================================
// top_smoke_tb.sv    Top-level wiring check through one capture
// =============================================================================

`timescale 1ps/1ps

module top_smoke_tb;

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endtask

  // ===========================================================================
  // Clocks, resets and pins
  // ===========================================================================

  logic clk_trc  = 1'b0;
  logic clk_noc  = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  always #500 clk_trc = ~clk_trc;
  always #625 clk_noc = ~clk_noc;
  always #5000 clk_ring = ~clk_ring;

  logic rst_trc_n  = 1'b0;
  logic rst_noc_n  = 1'b0;
  logic rst_ring_n = 1'b0;

  logic [3:0]   trc_valid   = '0;
  logic [255:0] trc_data    = '0;
  logic         trc_trigger = 1'b0;

  wire          axi_awvalid;
  logic         axi_awready = 1'b1;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire  [3:0]   axi_awid;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire          axi_wvalid;
  logic         axi_wready = 1'b1;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic [1:0]   axi_bresp = '0;
  logic [3:0]   axi_bid   = '0;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [15:0]  scan_out;

  scafell_tce dut (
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .clk_trc        (clk_trc),
    .clk_noc        (clk_noc),
    .clk_ring       (clk_ring),
    .rst_trc_n      (rst_trc_n),
    .rst_noc_n      (rst_noc_n),
    .rst_ring_n     (rst_ring_n)
  );

  // ===========================================================================
  // Trace traffic: a counter and slowly changing values
  // ===========================================================================

  longint cycle = 0;

  always @(posedge clk_trc) begin
    cycle     <= cycle + 1;
    trc_valid <= 4'b1111;
    trc_data  <= {64'(cycle), 64'(cycle / 7), 64'h5555_0000 + 64'(cycle % 3), {$urandom, $urandom}};
  end

  // ===========================================================================
  // AXI slave
  // ===========================================================================

  localparam longint BASE  = 64'h0012_3400_0;
  localparam int     PAGES = 4;

  int bursts    = 0;
  int beats     = 0;
  int addresses = 0;
  int pending_b = 0;

  always @(posedge clk_noc) begin
    axi_awready <= ($urandom_range(3) != 0);
    axi_wready  <= ($urandom_range(3) != 0);
    if (axi_awvalid && axi_awready) begin
      addresses++;
      if (axi_awaddr < BASE * 4096 || axi_awaddr >= (BASE + PAGES) * 4096 || axi_awaddr[8:0] != 0)
        fail($sformatf("burst address %h outside the buffer", axi_awaddr));
    end
    if (axi_wvalid && axi_wready) begin
      beats++;
      if (axi_wlast != (beats % 16 == 0))
        fail("wlast out of place");
      if (axi_wlast) begin
        bursts++;
        pending_b++;
      end
      if (beats > 16 * addresses)
        fail("W beat ahead of its address");
    end
    if (axi_bvalid && axi_bready) begin
      axi_bvalid <= 1'b0;
    end else if (!axi_bvalid && pending_b != 0) begin
      axi_bvalid <= 1'b1;
      pending_b--;
    end
  end

  // ===========================================================================
  // Ring access
  // ===========================================================================

  logic [63:0] reply;
  logic        reply_error;

  task automatic ring_access(logic [1:0] op, logic [15:0] address, logic [63:0] data);
    logic [7:0] bytes [11];
    int         seen = 0;

    bytes[0] = {4'b0000, 4'd0} | (op << 4);
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    for (int i = 0; i < 8; i++)
      bytes[3+i] = data[8*i +: 8];
    fork
      begin
        for (int i = 0; i < 11; i++) begin
          @(posedge clk_ring);
          ring_in_valid <= 1'b1;
          ring_in_data  <= bytes[i];
        end
        @(posedge clk_ring);
        ring_in_valid <= 1'b0;
      end
      begin
        while (seen < 11) begin
          @(posedge clk_ring);
          if (ring_out_valid) begin
            if (seen == 0)
              reply_error = ring_out_data[6];
            else if (seen >= 3)
              reply[8*(seen-3) +: 8] = ring_out_data;
            seen++;
          end
        end
      end
    join
    if (reply_error)
      fail($sformatf("ring access to %h failed", address));
  endtask

  task automatic wait_state(logic [2:0] state, int limit);
    int tries = 0;
    do begin
      ring_access(2'd2, 16'h0008, 64'd0);
      if (++tries > limit) begin
        fail($sformatf("state %0d not reached, STATUS %h", state, reply));
        return;
      end
    end while (reply[2:0] != state);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #100000;
    rst_trc_n  = 1'b1;
    rst_noc_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (5) @(posedge clk_ring);

    ring_access(2'd2, 16'h0000, 64'd0);
    if (reply != 64'h5443_4531_0000_0801)
      fail($sformatf("ID %h", reply));

    // Stop after 3000 live cycles, no decimation, trigger by command
    ring_access(2'd1, 16'h0002, 64'd3000);
    ring_access(2'd1, 16'h0003, {16'd0, 8'(PAGES - 1), 28'(BASE), 12'd0});
    ring_access(2'd1, 16'h0001, 64'h1);
    wait_state(3'd2, 50);
    ring_access(2'd1, 16'h0001, 64'h2);
    wait_state(3'd0, 200);

    // Every word of the padded last page reaches the port
    repeat (2000) @(posedge clk_noc);
    ring_access(2'd2, 16'h0008, 64'd0);
    $display("STATUS %h, segments %0d, bursts %0d, beats %0d", reply, reply[33:18], bursts, beats);
    if (bursts == 0 || bursts % 8 != 0)
      fail("pages not whole");
    if (bursts != 8 * reply[33:18])
      fail("burst count does not match the segment count");
    ring_access(2'd2, 16'h000a, 64'd0);
    if (reply[15:0] != 16'(bursts) || reply[32])
      fail($sformatf("NOC_STATUS %h", reply));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
