#!/usr/bin/env bash
# =============================================================================
# run_trigger_flag_tb.sh    Build and run the Trigger pin seen unit testbench
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}/trigger_flag
# BENCH_RTL names another copy of rtl/, such as one with a fault
rtl_dir=${BENCH_RTL:-$root/rtl}
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell

sources=(
  "$root/tests/unit/trigger_flag_tb.sv"
  "$rtl_dir/tce_trace_in.v"
  "$rtl_dir/tce_reg_ring.v"
  "$rtl_dir/tce_handshake.v"
  "$rtl_dir/tce_sync.v"
  "$rtl_dir/tce_reset_sync.v"
  "$rtl_dir/tce_clock_gate.v"
  "$kit_cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v
  "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

mkdir -p "$build"
verilator --binary --timing -j 4 --threads 1 --top-module trigger_flag_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build/verilator" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log" >&2; exit 1; }

log=$build/run.log
"$build/verilator/Vtrigger_flag_tb" > "$log" 2>&1 || true
grep -v '^- ' "$log"
if grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error" "$log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
