{
  "top": "scafell_tce",
  "files": [
    "rtl/scafell_tce.v",
    "rtl/tce_axi_writer.v",
    "rtl/tce_capture_ring.v",
    "rtl/tce_clock_gate.v",
    "rtl/tce_clock_mux.v",
    "rtl/tce_decimator.v",
    "rtl/tce_encoder.v",
    "rtl/tce_handshake.v",
    "rtl/tce_index_table.v",
    "rtl/tce_occ.v",
    "rtl/tce_packer.v",
    "rtl/tce_ram_128x64_2p.v",
    "rtl/tce_ram_256x64_sp.v",
    "rtl/tce_reg_ring.v",
    "rtl/tce_reset_sync.v",
    "rtl/tce_ring_scan_clock.v",
    "rtl/tce_segment.v",
    "rtl/tce_spill_fifo.v",
    "rtl/tce_sync.v",
    "rtl/tce_trace_in.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_trc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scafell_tce_tb",
    "files": [
      "tb/tce_bench_if.sv",
      "model/tce_model_pkg.sv",
      "tb/tce_bench_pkg.sv",
      "tb/tce_test_pkg.sv",
      "tb/tce_axi_slave.sv",
      "tb/tce_ring_master.sv",
      "tb/scafell_tce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decimation",
      "+test=pause_stall",
      "+test=axi_errors",
      "+test=segments",
      "+test=capture_history +period_ns=0.9 +noc_period_ns=2.5",
      "+test=page_ring",
      "+test=stop_padding",
      "+test=register_ring",
      "+test=reset_each",
      "+test=reset_min_length",
      "+test=test_modes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_axi_write_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}