#!/usr/bin/env bash
# =============================================================================
# run_bench.sh    Top-level testbench and model cases in Verilator
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
selection=${1:-all}
build=${BENCH_BUILD:-$root/build/tb}
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Runs and sources
# -----------------------------------------------------------------------------

# The clock period goes after each run's plusargs, as sign-off adds it there.
# A run that sets its own periods keeps them, because $value$plusargs takes
# the first match.
runs=(
  "+test=workload"
  "+test=decimation"
  "+test=pause_stall"
  "+test=axi_errors"
  "+test=segments"
  "+test=capture_history +period_ns=0.9 +noc_period_ns=2.5"
  "+test=page_ring"
  "+test=stop_padding"
  "+test=register_ring"
  "+test=reset_each"
  "+test=reset_min_length"
  "+test=test_modes"
)
period="+period_ns=1.0"

verilate() {
  verilator --binary --timing -j 4 --threads 1 --top-module "$1" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    --Mdir "$2" "${@:3}" > "$2.log" 2>&1 || { tail -n 40 "$2.log" >&2; exit 1; }
}

sources=(tb/tce_bench_if.sv model/tce_model_pkg.sv tb/tce_bench_pkg.sv tb/tce_test_pkg.sv
         tb/tce_axi_slave.sv tb/tce_ring_master.sv tb/scafell_tce_tb.sv)
# BENCH_RTL names another copy of rtl/, such as one with a mutant applied
rtl_dir=${BENCH_RTL:-rtl}
mapfile -t rtl < <(grep -v '^\s*$' tb/rtl.f | sed "s|^rtl/|$rtl_dir/|")
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
cells=("$kit_cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$kit_cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v)

# Another simulator takes the files and the runs from here
case $selection in
  files)
    printf '%s\n' "${sources[@]}" "${rtl[@]}" "$rtl_dir"/macros/*.v "${cells[@]}"
    exit 0
    ;;
  runs)
    printf '%s\n' "${runs[@]}"
    exit 0
    ;;
esac

# -----------------------------------------------------------------------------
# Model against the hand-worked cases
# -----------------------------------------------------------------------------

if [ "$selection" = model ]; then
  verilate tce_model_test "$build/model" model/tce_model_pkg.sv model/tce_model_test.sv
  passed=0
  failed=0
  for case_file in tests/cases/model_*.txt; do
    line=$("$build/model/Vtce_model_test" "+case=$case_file" | grep -E '^CASE (PASS|FAIL)' || true)
    echo "${line:-CASE FAIL $case_file: no verdict}"
    if [[ $line == "CASE PASS"* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# -----------------------------------------------------------------------------
# Testbench build
# -----------------------------------------------------------------------------

verilate scafell_tce_tb "$build/verilator" "${sources[@]}" "${rtl[@]}" "$rtl_dir"/macros/*.v "${cells[@]}"
[ "$selection" != build ] || exit 0

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ "$selection" != all ] && [ "$selection" != "$name" ]; then
    continue
  fi
  log=$build/$name.log
  start=$(date +%s.%N)
  "$build/verilator/Vscafell_tce_tb" $run "$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing report follows the bench's last line
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-18s pass %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-18s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
