#!/usr/bin/env bash
# =============================================================================
# prove_encoder_length.sh    Every code length of an encoder is at most 66
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-600}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/tce_encoder.v "$root"/tests/mutants/{clock_gate_pass.v,encoder_length_top.sv,encoder_length.sby} "$work"

cd "$work"
timeout $((limit_s + 60)) sby -f encoder_length.sby > sby.log 2>&1 || true

if grep -q 'DONE (PASS' sby.log; then
  echo "PROOF PASS $label: every code length from the second cycle on is at most 66 bits (abc pdr, unbounded)"
elif grep -q 'DONE (FAIL' sby.log; then
  step=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' sby.log | head -n 1)
  echo "PROOF FAIL $label: counterexample at step ${step:-?} (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
