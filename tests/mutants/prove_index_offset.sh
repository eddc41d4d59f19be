#!/usr/bin/env bash
# =============================================================================
# prove_index_offset.sh    Bit 12 of every index entry's offset is 0
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-3600}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/{tce_trace_in.v,tce_decimator.v,tce_packer.v,tce_segment.v} \
   "$root"/tests/mutants/{clock_gate_pass.v,fill_rule.v,trc_side_top.sv,index_offset.sby} "$work"

cd "$work"
timeout $((limit_s + 120)) sby -f index_offset.sby > sby.log 2>&1 || true

# The model must hold the entry's assertion and no other, once the packer's
# own are removed
asserts=$(python3 -c 'import json, sys; print(" ".join(a[-1] for a in json.load(open(sys.argv[1]))["asserts"]))' \
            index_offset/model/design_aiger.ywa 2>/dev/null || true)
case $asserts in
  *trc_side_top_sv*) [ "$(wc -w <<< "$asserts")" -eq 1 ] \
                           || { echo "PROOF FAIL $label: the model holds other assertions: $asserts"; exit 1; } ;;
  *) echo "PROOF FAIL $label: the model holds no assertion of trc_side_top.sv (sby.log)"; exit 1 ;;
esac

if grep -q 'DONE (PASS' sby.log; then
  frame=$(sed -n 's/^ *\([0-9]*\) : .*/\1/p' index_offset/engine_0/logfile.txt | tail -n 1)
  echo "PROOF PASS $label: no index entry is written with bit 12 of its offset set (abc pdr, unbounded, invariant at frame ${frame:-?})"
elif grep -q 'DONE (FAIL' sby.log; then
  step=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' sby.log | head -n 1)
  echo "PROOF FAIL $label: counterexample at step ${step:-?} (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
