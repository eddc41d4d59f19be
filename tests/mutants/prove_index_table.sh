#!/usr/bin/env bash
# =============================================================================
# prove_index_table.sh    INDEX reads of written pages return bit 60 at 0
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-600}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/{tce_index_table.v,tce_ram_256x64_sp.v} "$rtl_dir"/macros/fakeram_256x64.v \
   "$root"/tests/mutants/{clock_gate_pass.v,index_table_top.sv,index_table.sby} "$work"

cd "$work"
timeout $((limit_s + 60)) sby -f index_table.sby > sby.log 2>&1 || true

if grep -q 'DONE (PASS' sby.log; then
  echo "PROOF PASS $label: every INDEX read of a page written since the start returns bit 60 at 0 (abc pdr, unbounded)"
elif grep -q 'DONE (FAIL' sby.log; then
  step=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' sby.log | head -n 1)
  echo "PROOF FAIL $label: counterexample at step ${step:-?} (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
