#!/usr/bin/env bash
# =============================================================================
# prove_fifo_pointer.sh    Spill FIFO write pointer rule on a copy of rtl/
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-600}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/{tce_sync.v,tce_ram_128x64_2p.v} "$root"/tests/mutants/{fifo_input_rules.vh,fifo_pointer_rule.vh,fifo_pointer_rule.sby} "$work"

# The monitor reads the FIFO's own nets, so it goes inside a copy of the module
python3 - "$rtl_dir/tce_spill_fifo.v" "$work/checked_spill_fifo.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + '`include "fifo_pointer_rule.vh"\n\n' + text[end:])
PY

cd "$work"
timeout $((limit_s + 60)) sby -f fifo_pointer_rule.sby > sby.log 2>&1 || true

if grep -q 'DONE (PASS' sby.log; then
  echo "PROOF PASS $label: the write pointer jumps only while the noc side clears (abc pdr, unbounded)"
elif grep -q 'DONE (FAIL' sby.log; then
  echo "PROOF FAIL $label: counterexample (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
