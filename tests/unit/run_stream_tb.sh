#!/usr/bin/env bash
# =============================================================================
# run_stream_tb.sh    Build and run the stream engine unit testbench
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
depth=${DICT_DEPTH:-8}
build=${BUILD:-$root/build/unit}/depth_$depth
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell

sources=(
  "$root/tests/unit/stream_tb.sv"
  "$root/rtl/tce_encoder.v"
  "$root/rtl/tce_packer.v"
  "$root/rtl/tce_segment.v"
  "$root/rtl/tce_index_table.v"
  "$root/rtl/tce_clock_gate.v"
  "$root/rtl/tce_ram_256x64_sp.v"
  "$root/rtl/macros/fakeram_256x64.v"
  "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

mkdir -p "$build"
verilator --binary --timing -j 4 --threads 1 --top-module stream_tb -GDICT_DEPTH="$depth" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build/verilator" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run written as "!+plusargs" must fail: it feeds the bench a fault on purpose.
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(+seed=1 +seed=2 +seed=3 "!+seed=1 +inject=70000" "!+seed=1 +overflow" "!+seed=1 +late_time")
fi

status=0
for run in "${runs[@]}"; do
  plusargs=${run#!}
  name=$(echo "$plusargs" | tr -c 'A-Za-z0-9=\n' '_')
  log=$build/run_$name.log
  passed=0
  # shellcheck disable=SC2086
  if "$build/verilator/Vstream_tb" $plusargs > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" \
      && ! grep -qE "BENCH FAIL|%Error" "$log"; then
    passed=1
  fi
  if [ "$run" != "$plusargs" ]; then
    verdict=$([ $passed = 0 ] && echo "FAILED AS EXPECTED" || echo "PASSED, EXPECTED TO FAIL")
    [ $passed = 0 ] || status=1
  else
    verdict=$([ $passed = 1 ] && echo "PASS" || echo "FAIL")
    [ $passed = 1 ] || status=1
  fi
  echo "$verdict  depth $depth  $plusargs  ($log)"
done
exit $status
