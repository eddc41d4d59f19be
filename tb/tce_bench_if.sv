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

  // Clock periods and the time of each fast clock's last rising edge
  real    trc_period_ns;
  real    noc_period_ns;
  real    ring_period_ns;
  real    trc_given_ns;
  real    noc_given_ns;
  real    trc_rise_ns;
  real    noc_rise_ns;

  // The same in whole ps, each last rise set together with its edge count
  longint trc_period_ps;
  longint noc_period_ps;
  longint ring_period_ps;
  longint scan_period_ps;
  longint trc_rise_ps;
  longint noc_rise_ps;
  longint ring_rise_ps;

  // Shortest and longest time between consecutive rising edges, in ps, of
  // clk_trc, clk_noc, clk_ring and scan_clk
  longint rise_gap_min [4];
  longint rise_gap_max [4];

endinterface
