// =============================================================================
// capture_ring_tb.sv    Unit testbench of the capture ring at either depth
// =============================================================================

`timescale 1ns/1ps

module capture_ring_tb #(
  parameter int DEPTH = 256
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  int failures = 0;
  int checked  = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Clock and ring
  // ===========================================================================

  logic clk = 1'b0;

  initial begin
    #0.5;
    forever #0.5 clk = ~clk;
  end

  logic                  reset         = 1'b1;
  logic                  clear         = 1'b0;
  logic                  write_enable  = 1'b0;
  logic [63:0]           write_data    = 64'd0;
  logic                  write_valid   = 1'b0;
  logic                  drain_start   = 1'b0;
  logic                  drain_advance = 1'b0;
  wire  [COUNT_BITS-1:0] fill_count;
  wire                   history_present;
  wire  [63:0]           history_data;
  wire                   history_valid;
  wire                   drain_idle;

  tce_capture_ring #(
    .DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (1'b0),
    .clear           (clear),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .write_valid     (write_valid),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .fill_count      (fill_count),
    .history_present (history_present),
    .history_data    (history_data),
    .history_valid   (history_valid),
    .drain_idle      (drain_idle)
  );

  // ===========================================================================
  // Plusargs
  // ===========================================================================

  int seed    = 1;
  int corrupt = -1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    // Flips bit 0 of the ring's copy of write number CORRUPT, so that a run
    // with it must fail
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($urandom(seed));
  end

  // ===========================================================================
  // Expected history
  // ===========================================================================

  // Every sample written since the last clear, oldest first
  logic [64:0] written [$];
  int          writes_total = 0;

  task automatic record_samples(int count);
    for (int i = 0; i < count; i++) begin
      logic [63:0] data;
      logic        valid;

      data  = {$urandom, $urandom};
      valid = $urandom_range(0, 1);
      written.push_back({valid, data});

      @(negedge clk);
      write_enable = 1'b1;
      write_data   = (writes_total == corrupt) ? data ^ 64'd1 : data;
      write_valid  = valid;
      writes_total++;
    end
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  // ===========================================================================
  // One capture: clear, record, drain, compare
  // ===========================================================================

  task automatic capture(int samples, int advance_percent);
    int          expected;
    int          received;
    int          idle_cycles;
    logic [64:0] want;

    written.delete();

    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;

    record_samples(samples);

    expected = (samples < DEPTH) ? samples : DEPTH;
    if (fill_count !== expected[COUNT_BITS-1:0])
      fail($sformatf("%0d samples: fill %0d, expected %0d", samples, fill_count, expected));

    @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;

    // The drain pace is random, with stalls as the packer's backlog would give
    received    = 0;
    idle_cycles = 0;
    while (received < expected || !drain_idle) begin
      drain_advance = ($urandom_range(1, 100) <= advance_percent);
      @(posedge clk);
      #0.1;
      if (history_present) begin
        if (received >= expected) begin
          fail($sformatf("%0d samples: group %0d beyond the %0d expected", samples, received, expected));
        end else begin
          want = written[written.size() - expected + received];
          checked++;
          if ({history_valid, history_data} !== want)
            fail($sformatf("%0d samples: group %0d is %b %h, expected %b %h", samples, received,
                           history_valid, history_data, want[64], want[63:0]));
        end
        received++;
      end
      @(negedge clk);
      idle_cycles++;
      if (idle_cycles > 200 * (expected + 4)) begin
        fail($sformatf("%0d samples: drain stuck after %0d of %0d groups", samples, received, expected));
        break;
      end
    end
    drain_advance = 1'b0;

    repeat (4) begin
      @(posedge clk);
      #0.1;
      if (history_present)
        fail($sformatf("%0d samples: group after the drain went idle", samples));
    end

    if (received != expected)
      fail($sformatf("%0d samples: %0d groups, expected %0d", samples, received, expected));
    $display("- depth %0d, %0d samples: %0d groups, fill %0d", DEPTH, samples, received, fill_count);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  int fills[] = '{0, 1, 2, 127, 128, 129, 255, 256, 257, 300, 511, 600};

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Fills around each bank boundary and the wrap, at full and random pace
    foreach (fills[i]) begin
      capture(fills[i], 100);
      capture(fills[i], 30);
    end

    // A drain that stops in each bank and restarts after a new clear
    capture(200, 5);
    capture(DEPTH + 77, 60);

    // Reset in the middle of a drain leaves the ring idle and empty
    written.delete();
    record_samples(DEPTH / 2 + 10);
    @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start   = 1'b0;
    drain_advance = 1'b1;
    repeat (20) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset         = 1'b0;
    drain_advance = 1'b0;
    repeat (3) @(negedge clk);
    if (!drain_idle || fill_count != 0 || history_present)
      fail($sformatf("after reset: idle %b, fill %0d, present %b", drain_idle, fill_count, history_present));
    capture(DEPTH - 1, 50);

    if (checked == 0)
      fail("no group was checked");
    $display("checked %0d groups at depth %0d", checked, DEPTH);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $finish;
  end

endmodule
