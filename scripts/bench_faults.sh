#!/usr/bin/env bash
# =============================================================================
# bench_faults.sh    Top-level testbench on RTL copies with planted faults
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${FAULTS_BUILD:-$root/build/bench_faults}
parallel=${JOBS:-3}
run_limit_s=${RUN_LIMIT_S:-300}
mkdir -p "$build"

# Fast clock periods of each speed grade. capture_history keeps its own
# periods, which come first, as in sign-off.
grades=(1000 1100)
declare -A grade_periods=(
  [1000]="+period_ns=1.0 +noc_period_ns=1.25"
  [1100]="+period_ns=0.909 +noc_period_ns=1.136"
)
mapfile -t runs < <(scripts/run_bench.sh runs)

one_run() {
  local binary=$1 log=$2 run=$3 periods=$4
  # shellcheck disable=SC2086
  timeout "$run_limit_s" "$binary" $run $periods > "$log" 2>&1 || true
}

# -----------------------------------------------------------------------------
# Copies, builds and runs
# -----------------------------------------------------------------------------

missed=0
faults=0
for patch in tests/faults/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$build/$name
  faults=$((faults + 1))
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    echo "bench_faults: $name: $patch does not apply to rtl/"
    missed=$((missed + 1))
    continue
  fi
  if ! BENCH_RTL=$copy/rtl BENCH_BUILD=$copy/tb scripts/run_bench.sh build; then
    echo "bench_faults: $name: the testbench does not build on the copy"
    missed=$((missed + 1))
    continue
  fi

  for grade in "${grades[@]}"; do
    logs=$copy/logs_$grade
    mkdir -p "$logs"
    for run in "${runs[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n || true
      done
      run_name=${run%% *}
      one_run "$copy/tb/verilator/Vscafell_tce_tb" "$logs/${run_name#+test=}.log" "$run" \
        "${grade_periods[$grade]}" &
    done
    wait

    # A run counts as failed only when it says why
    failed_runs=0
    for run in "${runs[@]}"; do
      run_name=${run%% *}
      run_name=${run_name#+test=}
      message=$(grep -m 1 'BENCH FAIL' "$logs/$run_name.log" || true)
      if [ -n "$message" ]; then
        failed_runs=$((failed_runs + 1))
        echo "  $name grade $grade $run_name: $message"
      fi
    done
    echo "bench_faults: $name at grade $grade: $failed_runs of ${#runs[@]} runs fail"
    if [ "$failed_runs" -eq 0 ]; then
      missed=$((missed + 1))
    fi
  done
done

echo "bench_faults: $faults faults, $missed missed at a grade or not run"
[ "$faults" -gt 0 ] && [ "$missed" -eq 0 ]
