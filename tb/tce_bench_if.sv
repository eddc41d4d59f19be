// =============================================================================
// tce_bench_if.sv    Clocks, resets and edge counts of the testbench
// =============================================================================

`timescale 1ns/1ps

interface tce_bench_if;

  logic   clk_trc;
  logic   clk_noc;
  logic   clk_ring;
  logic   rst_trc_n;
  logic   rst_noc_n;
  logic   rst_ring_n;
  logic   scan_clk;
  logic   scan_mode;
  logic   scan_en;

  // scan_clk toggles only while scan_clock_on is set. While trc_frozen is
  // set, clk_trc edges do not count as trc cycles, and while ring_frozen is
  // set, clk_ring edges do not count as cycles of the ring node.
  bit     scan_clock_on;
  bit     trc_frozen;
  bit     ring_frozen;

  // Rising edges of each clock since its reset pin last rose
  longint trc_rise_edges;
  longint noc_rise_edges;
  longint ring_rise_edges;

endinterface
