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

  // Rising edges of each clock since its reset pin last rose
  longint trc_rise_edges;
  longint noc_rise_edges;
  longint ring_rise_edges;

endinterface
