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

mutants=(fifo_reset_age trc_answer_bit60 history_time_bit45 noc_free noc_status_early noc_status_stale fifo_reset_now)
for name in "${mutants[@]}"; do
  python3 tests/mutants/make_mutant.py "$name" rtl "$build/$name/rtl" > /dev/null \
    || { echo "mutant-tests: $name could not be applied" >&2; exit 1; }
done

# -----------------------------------------------------------------------------
# Wrapped top-level benches
# -----------------------------------------------------------------------------

kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench_sources=(tb/tce_bench_if.sv model/tce_model_pkg.sv tb/tce_bench_pkg.sv tb/tce_test_pkg.sv
               tb/tce_axi_slave.sv tb/tce_ring_master.sv tb/scafell_tce_tb.sv)

# One compile thread, because the proofs run beside the benches
build_bench() {
  local top=$1 rtl_dir=$2 out=$3
  local rtl
  mapfile -t rtl < <(grep -v '^\s*$' tb/rtl.f | sed "s|^rtl/|$rtl_dir/|")
  rm -rf "$out"
  mkdir -p "$(dirname "$out")"
  verilator --binary --timing -j 1 --threads 1 --top-module "$top" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --Mdir "$out" \
    "${bench_sources[@]}" "${rtl[@]}" "$rtl_dir"/macros/*.v \
    "$kit_cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$kit_cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "tests/mutants/$top.sv" > "$out.log" 2>&1
}

# The verdict is the run's last BENCH line; a run with none has failed to run.
run_bench() {
  local binary=$1 log=$2 test=$3
  timeout 120 "$binary" +test="$test" +period_ns=1.0 > "$log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | cut -d' ' -f2
}

history_test() {
  local good bad
  build_bench history_time_tb rtl "$build/history_time_bench/rtl" \
    || { report "FAIL history_time_bit45: bench on rtl/ did not build"; return; }
  build_bench history_time_tb "$build/history_time_bit45/rtl" "$build/history_time_bench/mutant" \
    || { report "FAIL history_time_bit45: bench on the mutant did not build"; return; }
  good=$(run_bench "$build/history_time_bench/rtl/Vhistory_time_tb" "$build/history_time_bench/rtl.log" stop_padding)
  bad=$(run_bench "$build/history_time_bench/mutant/Vhistory_time_tb" "$build/history_time_bench/mutant.log" stop_padding)
  if [ "$good" = PASS ] && [ "$bad" = FAIL ]; then
    report "PASS history_time_bit45: stop_padding at timestamp 2^45 passes on rtl/ and fails on the mutant"
  else
    report "FAIL history_time_bit45: stop_padding at timestamp 2^45 gave '${good:-no verdict}' on rtl/ and '${bad:-no verdict}' on the mutant"
  fi
}

# reset_min_length on both copies. The mutant stays open whatever the outcome,
# because the only difference found is the length of a clear, which the
# specification leaves free; the record says whether that still holds.
fifo_clear_record() {
  local dir=$build/fifo_clear_bench good bad ports first_rtl first_mutant
  build_bench fifo_clear_tb rtl "$dir/rtl" \
    || { report "FAIL fifo_reset_age: bench on rtl/ did not build"; return; }
  build_bench fifo_clear_tb "$build/fifo_reset_age/rtl" "$dir/mutant" \
    || { report "FAIL fifo_reset_age: bench on the mutant did not build"; return; }
  good=$(run_bench "$dir/rtl/Vfifo_clear_tb" "$dir/rtl.log" reset_min_length)
  bad=$(run_bench "$dir/mutant/Vfifo_clear_tb" "$dir/mutant.log" reset_min_length)
  grep '^PORT' "$dir/rtl.log" > "$dir/rtl.ports"
  grep '^PORT' "$dir/mutant.log" > "$dir/mutant.ports"
  ports=$(wc -l < "$dir/rtl.ports")
  if [ "$good" != PASS ] || [ "$bad" != PASS ] || [ "$ports" -eq 0 ]; then
    report "FAIL fifo_reset_age: reset_min_length gave '${good:-no verdict}' on rtl/ and '${bad:-no verdict}' on the mutant"
    return
  fi
  if ! cmp -s "$dir/rtl.ports" "$dir/mutant.ports"; then
    report "OPEN fifo_reset_age: port outputs differ in reset_min_length, first at $(diff "$dir/rtl.ports" "$dir/mutant.ports" | sed -n 2p)"
    return
  fi
  first_rtl=$(diff <(grep '^CLEAR.*noc clearing 0' "$dir/rtl.log") <(grep '^CLEAR.*noc clearing 0' "$dir/mutant.log") \
                | sed -n 's/^< CLEAR \([0-9.]*\).*/\1/p' | head -n 1)
  first_mutant=$(diff <(grep '^CLEAR.*noc clearing 0' "$dir/rtl.log") <(grep '^CLEAR.*noc clearing 0' "$dir/mutant.log") \
                   | sed -n 's/^> CLEAR \([0-9.]*\).*/\1/p' | head -n 1)
  if [[ $(cat "$build/fifo_pointer_proof/rtl.line") != "PROOF PASS"* ||
        $(cat "$build/fifo_pointer_proof/mutant.line") != "PROOF PASS"* ||
        $(cat "$build/fifo_pointer_proof/early.line") != "PROOF FAIL fifo_reset_now: counterexample"* ]]; then
    report "FAIL fifo_reset_age: pointer rule proof: $(cat "$build"/fifo_pointer_proof/{rtl,mutant,early}.line | tr '\n' ' ')"
    return
  fi
  report "OPEN fifo_reset_age: pointer rule proved on rtl/ and the mutant (abc pdr, unbounded), fails on the early clear; reset_min_length passes on both, ${ports} port output changes equal; the clear after the stalled burst ends at ${first_rtl:-?} ns on rtl/ and ${first_mutant:-?} ns on the mutant, a latency the specification leaves free"
}

# Every bench run of sign-off on rtl/, with the largest index offset written.
# The mutant stays open, since no run reaches bit 12 of an offset.
index_offset_survey() {
  local dir=$build/index_offset_bench largest=0 entries=0 verdict line offset count run
  build_bench index_offset_tb rtl "$dir/rtl" \
    || { report "FAIL trc_answer_bit60: index offset bench did not build"; return; }
  while read -r run; do
    [ -n "$run" ] || continue
    line=${run//\"/}
    line=${line%,}
    timeout 120 "$dir/rtl/Vindex_offset_tb" $line > "$dir/run.log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -n 1 | cut -d' ' -f2)
    count=$(sed -n 's/^INDEX entries \([0-9]*\) largest offset \([0-9]*\) bits/\1/p' "$dir/run.log")
    offset=$(sed -n 's/^INDEX entries \([0-9]*\) largest offset \([0-9]*\) bits/\2/p' "$dir/run.log")
    if [ "$verdict" != PASS ] || [ -z "$offset" ]; then
      report "FAIL trc_answer_bit60: index offset run '$line' gave '${verdict:-no verdict}'"
      return
    fi
    entries=$((entries + count))
    [ "$offset" -gt "$largest" ] && largest=$offset
  done < <(python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]')
  report "OPEN trc_answer_bit60: largest index offset ${largest} bits in ${entries} entries of the sign-off bench runs on rtl/, bit 12 needs 4096"
}

# The property must hold on rtl/ and on the mutant, and fail on the stale copy
noc_status_result() {
  local good bad stale
  good=$(cat "$build/noc_status_proof/rtl.line")
  bad=$(cat "$build/noc_status_proof/mutant.line")
  stale=$(cat "$build/noc_status_proof/stale.line")
  if [[ $good == "PROOF PASS"* && $bad == "PROOF PASS"* && $stale == "PROOF FAIL noc_status_stale: counterexample"* ]]; then
    report "PASS noc_status_early: NOC_STATUS answers hold a sample from their access on rtl/ and on the mutant (abc pdr, unbounded), and the stale copy fails"
  else
    report "FAIL noc_status_early: rtl/ '${good#PROOF }', mutant '${bad#PROOF }', stale copy '${stale#PROOF }'"
  fi
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

start=$SECONDS

# The proofs take a thread of their own beside the benches
mkdir -p "$build/noc_status_proof" "$build/fifo_pointer_proof"
(
  tests/mutants/prove_noc_status.sh rtl "$build/noc_status_proof/rtl" rtl \
    > "$build/noc_status_proof/rtl.line" 2>&1
  tests/mutants/prove_noc_status.sh "$build/noc_status_early/rtl" "$build/noc_status_proof/mutant" noc_status_early \
    > "$build/noc_status_proof/mutant.line" 2>&1
  tests/mutants/prove_noc_status.sh "$build/noc_status_stale/rtl" "$build/noc_status_proof/stale" noc_status_stale \
    > "$build/noc_status_proof/stale.line" 2>&1
  tests/mutants/prove_fifo_pointer.sh rtl "$build/fifo_pointer_proof/rtl" rtl \
    > "$build/fifo_pointer_proof/rtl.line" 2>&1
  tests/mutants/prove_fifo_pointer.sh "$build/fifo_reset_age/rtl" "$build/fifo_pointer_proof/mutant" fifo_reset_age \
    > "$build/fifo_pointer_proof/mutant.line" 2>&1
  tests/mutants/prove_fifo_pointer.sh "$build/fifo_reset_now/rtl" "$build/fifo_pointer_proof/early" fifo_reset_now \
    > "$build/fifo_pointer_proof/early.line" 2>&1
) &
proofs=$!

history_test

line=$(tests/mutants/prove_reg_ring.sh "$build/noc_free/rtl" "$build/noc_free/proof")
case $line in
  "PROOF PASS"*) report "PASS ${line#PROOF PASS }" ;;
  *) report "FAIL ${line#PROOF FAIL }" ;;
esac

wait "$proofs"
noc_status_result
fifo_clear_record

index_offset_survey

printf '%s\n' "${results[@]}"
echo "mutant-tests: $(( ${#results[@]} - failed )) of ${#results[@]} passed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
