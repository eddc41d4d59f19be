#!/usr/bin/env bash
# =============================================================================
# prove_fifo_overflow.sh    The packer never closes a word into a full FIFO
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-1800}
# A fourth argument bmc searches for a counterexample to 160 steps instead
# (abc bmc3). Any overflow needs about 112 words closed one a cycle first,
# which puts a counterexample too deep for PDR to find in good time.
mode=${4:-prove}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/{tce_trace_in.v,tce_decimator.v,tce_packer.v,tce_segment.v,tce_capture_ring.v,tce_ram_128x64_2p.v} \
   "$root"/tests/mutants/{clock_gate_pass.v,fill_rule.v,trc_side_top.sv,fifo_overflow.sby} "$work"

case $mode in
  prove) ;;
  bmc) sed -i -e 's/^mode prove$/mode bmc\ndepth 160/' -e 's/^abc pdr$/abc bmc3/' "$work/fifo_overflow.sby"
       grep -q '^abc bmc3$' "$work/fifo_overflow.sby" || { echo "PROOF FAIL $label: the bmc run could not be set up"; exit 1; } ;;
  *) echo "PROOF FAIL $label: unknown mode '$mode'"; exit 1 ;;
esac

cd "$work"
timeout $((limit_s + 120)) sby -f fifo_overflow.sby > sby.log 2>&1 || true

# The model must hold the write rule's assertion and no other, once the
# packer's own are removed
asserts=$(python3 -c 'import json, sys; print(" ".join(a[-1] for a in json.load(open(sys.argv[1]))["asserts"]))' \
            fifo_overflow/model/design_aiger.ywa 2>/dev/null || true)
case $asserts in
  *u_fill_rule*) [ "$(wc -w <<< "$asserts")" -eq 1 ] \
                   || { echo "PROOF FAIL $label: the model holds other assertions: $asserts"; exit 1; } ;;
  *) echo "PROOF FAIL $label: the model holds no assertion of the write rule (sby.log)"; exit 1 ;;
esac

if [ "$mode" = bmc ] && grep -q 'DONE (PASS' sby.log; then
  echo "PROOF FAIL $label: no counterexample within 160 steps (abc bmc3, bounded), which proves nothing"
  exit 1
elif grep -q 'DONE (PASS' sby.log; then
  frame=$(sed -n 's/^ *\([0-9]*\) : .*/\1/p' fifo_overflow/engine_0/logfile.txt | tail -n 1)
  echo "PROOF PASS $label: the packer closes a word only while the FIFO fill is under 128 or the FIFO clears (abc pdr, unbounded, invariant at frame ${frame:-?})"
elif grep -q 'DONE (FAIL' sby.log; then
  step=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' sby.log | head -n 1)
  echo "PROOF FAIL $label: counterexample at step ${step:-?} (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
