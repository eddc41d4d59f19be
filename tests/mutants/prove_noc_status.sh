#!/usr/bin/env bash
# =============================================================================
# prove_noc_status.sh    NOC_STATUS answers hold a sample from their access
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-600}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/{tce_sync.v,tce_handshake.v} "$root"/tests/mutants/{clock_gate_model.v,noc_status_sample.vh,noc_status_sample.sby,noc_status_top.sv} "$work"

# The monitor reads the ring's own nets, so it goes inside a copy of the module
python3 - "$rtl_dir/tce_reg_ring.v" "$work/sampled_reg_ring.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + '`include "noc_status_sample.vh"\n\n' + text[end:])
PY

cd "$work"
timeout $((limit_s + 60)) sby -f noc_status_sample.sby > sby.log 2>&1 || true

if grep -q 'DONE (PASS' sby.log; then
  frame=$(sed -n 's/^ *\([0-9]*\) : .*/\1/p' noc_status_sample/engine_0/logfile.txt | tail -n 1)
  echo "PROOF PASS $label: every NOC_STATUS answer equals noc_status at a clk_noc edge of its access (abc pdr, unbounded, invariant at frame ${frame:-?})"
elif grep -q 'DONE (FAIL' sby.log; then
  echo "PROOF FAIL $label: counterexample (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
