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

mutants=(fifo_reset_age trc_answer_bit60 history_time_bit45 noc_free noc_status_early noc_status_stale fifo_reset_now
         first_restart_lost pause_at_120 ready_through_clear literal_67 index_write_misrouted)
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
# It sets largest and entries for the result line of the proofs below, and
# reports a failure of its own.
survey_ok=no
index_offset_survey() {
  local dir=$build/index_offset_bench verdict line offset count run
  largest=0
  entries=0
  build_bench index_offset_tb rtl "$dir/rtl" \
    || { report "FAIL trc_answer_bit60: index offset bench did not build"; return 1; }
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
      return 1
    fi
    entries=$((entries + count))
    [ "$offset" -gt "$largest" ] && largest=$offset
  done < <(python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]')
  survey_ok=yes
}

# Mutant 12 is equal at the ports for every index entry written since
# power-up, by six proofs (verification plan, section 10.6):
#   offset    no index entry is written with bit 12 of its offset set, under
#             the fill rule
#   overflow  the packer closes no word into a full FIFO (the write rule),
#             under the fill rule and the code length bound
#   fill      the FIFO and its writer meet the fill rule, under the write rule
#   length    every code length of an encoder is at most 66 bits
#   table     a read of a written index page returns bit 60 at 0
#   ring      the register ring of the mutant equals that of rtl/ when bit 60
#             of STATUS and of the index read data is 0
# Each proof must also fail on its planted copy, and the mutant must leave the
# modules of the first five as they are in rtl/.
index_offset_result() {
  local dir=$build/index_offset_proof file lines name expected
  [ "$survey_ok" = yes ] || return
  for file in tce_trace_in.v tce_decimator.v tce_packer.v tce_segment.v tce_capture_ring.v tce_spill_fifo.v \
              tce_axi_writer.v tce_sync.v tce_encoder.v tce_index_table.v tce_ram_256x64_sp.v \
              tce_ram_128x64_2p.v macros/fakeram_256x64.v; do
    cmp -s "rtl/$file" "$build/trc_answer_bit60/rtl/$file" \
      || { report "FAIL trc_answer_bit60: the mutant changes $file, which the proofs read from rtl/"; return; }
  done
  lines=$(cat "$dir"/*.line 2>/dev/null | tr '\n' ' ')
  for name in offset length table ring; do
    [[ $(cat "$dir/${name}_rtl.line" 2>/dev/null) == "PROOF PASS"* ]] \
      || { report "FAIL trc_answer_bit60: $lines"; return; }
  done
  for expected in "offset_planted:first_restart_lost" "overflow_planted:pause_at_120" \
                  "fill_planted:ready_through_clear" "length_planted:literal_67" \
                  "table_planted:index_write_misrouted" "ring_planted:trc_answer_bit60"; do
    [[ $(cat "$dir/${expected%%:*}.line" 2>/dev/null) == "PROOF FAIL ${expected#*:}: counterexample"* ]] \
      || { report "FAIL trc_answer_bit60: $lines"; return; }
  done
  # The fill and write rules, which the offset proof rests on, may be left
  # undecided by the prover; the mutant then stays open
  for name in overflow fill; do
    case $(cat "$dir/${name}_rtl.line" 2>/dev/null) in
      "PROOF PASS"*) ;;
      *"undecided"*)
        report "OPEN trc_answer_bit60: offset, code length, index table and register ring proved, each failing on its planted copy; the offset proof rests on the fill rule and the fill rule on the write rule, and the prover left $(grep -l undecided "$dir"/{overflow,fill}_rtl.line | xargs -n 1 basename | sed 's/_rtl.line//' | tr '\n' ' ')undecided within its limit; largest offset in the sign-off bench runs ${largest} bits in ${entries} entries"
        return ;;
      *) report "FAIL trc_answer_bit60: $lines"; return ;;
    esac
  done
  report "PASS trc_answer_bit60: equal at the ports for every index entry written since power-up, by six unbounded proofs (offset, overflow, fill rule, code length, index table, register ring), each failing on its planted copy; largest offset in the sign-off bench runs ${largest} bits in ${entries} entries"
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

# The proofs of mutant 12 take four more threads: the three long ones, and
# the three short ones in turn
offset=$build/index_offset_proof
rm -rf "$offset"
mkdir -p "$offset"
(
  tests/mutants/prove_index_offset.sh rtl "$offset/offset" rtl > "$offset/offset_rtl.line" 2>&1
  tests/mutants/prove_index_offset.sh "$build/first_restart_lost/rtl" "$offset/offset_planted" first_restart_lost \
    > "$offset/offset_planted.line" 2>&1
) &
offset_proofs=$!
(
  tests/mutants/prove_fifo_overflow.sh rtl "$offset/overflow" rtl > "$offset/overflow_rtl.line" 2>&1
  tests/mutants/prove_fifo_overflow.sh "$build/pause_at_120/rtl" "$offset/overflow_planted" pause_at_120 bmc \
    > "$offset/overflow_planted.line" 2>&1
) &
overflow_proofs=$!
(
  tests/mutants/prove_fifo_fill.sh rtl "$offset/fill" rtl > "$offset/fill_rtl.line" 2>&1
  tests/mutants/prove_fifo_fill.sh "$build/ready_through_clear/rtl" "$offset/fill_planted" ready_through_clear \
    > "$offset/fill_planted.line" 2>&1
) &
fill_proofs=$!
(
  tests/mutants/prove_encoder_length.sh rtl "$offset/length" rtl > "$offset/length_rtl.line" 2>&1
  tests/mutants/prove_encoder_length.sh "$build/literal_67/rtl" "$offset/length_planted" literal_67 \
    > "$offset/length_planted.line" 2>&1
  tests/mutants/prove_index_table.sh rtl "$offset/table" rtl > "$offset/table_rtl.line" 2>&1
  tests/mutants/prove_index_table.sh "$build/index_write_misrouted/rtl" "$offset/table_planted" index_write_misrouted \
    > "$offset/table_planted.line" 2>&1
  tests/mutants/prove_reg_ring.sh "$build/trc_answer_bit60/rtl" "$offset/ring" bit60_zero > "$offset/ring_rtl.line" 2>&1
  tests/mutants/prove_reg_ring.sh "$build/trc_answer_bit60/rtl" "$offset/ring_planted" > "$offset/ring_planted.line" 2>&1
) &
short_proofs=$!

history_test
index_offset_survey

line=$(tests/mutants/prove_reg_ring.sh "$build/noc_free/rtl" "$build/noc_free/proof")
case $line in
  "PROOF PASS"*) report "PASS ${line#PROOF PASS }" ;;
  *) report "FAIL ${line#PROOF FAIL }" ;;
esac

wait "$proofs"
noc_status_result
fifo_clear_record

wait "$offset_proofs" "$overflow_proofs" "$fill_proofs" "$short_proofs"
index_offset_result

printf '%s\n' "${results[@]}"
echo "mutant-tests: $(( ${#results[@]} - failed )) of ${#results[@]} passed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
