#!/usr/bin/env bash
# =============================================================================
# run_mutant_tests.sh    Tests and proofs of the surviving mutants
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${MUTANT_BUILD:-$root/build/mutants}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

results=()
failed=0

report() {
  results+=("$1")
  case $1 in
    PASS*) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# -----------------------------------------------------------------------------
# Mutated copies of rtl/
# -----------------------------------------------------------------------------

mutants=(fifo_reset_age trc_answer_bit60 history_time_bit45 noc_free noc_status_early)
for name in "${mutants[@]}"; do
  python3 tests/mutants/make_mutant.py "$name" rtl "$build/$name/rtl" > /dev/null \
    || { echo "mutant-tests: $name could not be applied" >&2; exit 1; }
done

# -----------------------------------------------------------------------------
# Preloaded timestamp bench
# -----------------------------------------------------------------------------

kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench_sources=(tb/tce_bench_if.sv model/tce_model_pkg.sv tb/tce_bench_pkg.sv tb/tce_test_pkg.sv
               tb/tce_axi_slave.sv tb/tce_ring_master.sv tb/scafell_tce_tb.sv)

build_preload_bench() {
  local rtl_dir=$1 out=$2
  local rtl
  mapfile -t rtl < <(grep -v '^\s*$' tb/rtl.f | sed "s|^rtl/|$rtl_dir/|")
  rm -rf "$out"
  mkdir -p "$(dirname "$out")"
  verilator --binary --timing -j 3 --threads 1 --top-module history_time_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --Mdir "$out" \
    "${bench_sources[@]}" "${rtl[@]}" "$rtl_dir"/macros/*.v \
    "$kit_cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$kit_cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tests/mutants/history_time_tb.sv > "$out.log" 2>&1
}

# The verdict is the run's last BENCH line; a run with none has failed to run.
run_preload_bench() {
  local binary=$1 log=$2
  timeout 120 "$binary" +test=stop_padding +period_ns=1.0 > "$log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | cut -d' ' -f2
}

history_test() {
  local good bad
  build_preload_bench rtl "$build/history_time_bench/rtl" \
    || { report "FAIL history_time_bit45: bench on rtl/ did not build"; return; }
  build_preload_bench "$build/history_time_bit45/rtl" "$build/history_time_bench/mutant" \
    || { report "FAIL history_time_bit45: bench on the mutant did not build"; return; }
  good=$(run_preload_bench "$build/history_time_bench/rtl/Vhistory_time_tb" "$build/history_time_bench/rtl.log")
  bad=$(run_preload_bench "$build/history_time_bench/mutant/Vhistory_time_tb" "$build/history_time_bench/mutant.log")
  if [ "$good" = PASS ] && [ "$bad" = FAIL ]; then
    report "PASS history_time_bit45: stop_padding at timestamp 2^45 passes on rtl/ and fails on the mutant"
  else
    report "FAIL history_time_bit45: stop_padding at timestamp 2^45 gave '${good:-no verdict}' on rtl/ and '${bad:-no verdict}' on the mutant"
  fi
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

start=$SECONDS

history_test

for name in noc_free noc_status_early; do
  line=$(tests/mutants/prove_reg_ring.sh "$build/$name/rtl" "$build/$name/proof")
  case $line in
    "PROOF PASS"*) report "PASS ${line#PROOF PASS }" ;;
    *) report "FAIL ${line#PROOF FAIL }" ;;
  esac
done

report "OPEN fifo_reset_age: no test or proof (the mutant ends a stalled paired clear a few cycles later)"
report "OPEN trc_answer_bit60: no test or proof (needs an index offset of 4096 bits or more)"

printf '%s\n' "${results[@]}"
echo "mutant-tests: $(( ${#results[@]} - failed )) of ${#results[@]} passed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
