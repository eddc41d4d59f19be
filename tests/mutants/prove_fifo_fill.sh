#!/usr/bin/env bash
# =============================================================================
# prove_fifo_fill.sh    Fill rule of the spill FIFO on a copy of rtl/
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" && pwd)
work=$2
label=$3
limit_s=${PROOF_LIMIT_S:-1800}

rm -rf "$work"
mkdir -p "$work"
cp "$rtl_dir"/{tce_sync.v,tce_ram_128x64_2p.v,tce_axi_writer.v} \
   "$root"/tests/mutants/{clock_gate_model.v,fill_rule.v,fifo_input_rules.vh,fifo_fill_rule.vh,fifo_fill_top.sv,fifo_fill_rule.sby} "$work"

# The rules read the FIFO's own nets, so they go inside a copy of the module
python3 - "$rtl_dir/tce_spill_fifo.v" "$work/checked_spill_fifo.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + '`include "fifo_fill_rule.vh"\n\n' + text[end:])
PY

cd "$work"
timeout $((limit_s + 120)) sby -f fifo_fill_rule.sby > sby.log 2>&1 || true

if grep -q 'DONE (PASS' sby.log; then
  echo "PROOF PASS $label: the fill seen from clk_trc rises by one word a cycle or to 128 while clearing, and noc_ready falls within 3 cycles of such a jump (abc pdr, unbounded)"
elif grep -q 'DONE (FAIL' sby.log; then
  step=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' sby.log | head -n 1)
  echo "PROOF FAIL $label: counterexample at step ${step:-?} (sby.log)"
  exit 1
else
  echo "PROOF FAIL $label: undecided or not run within ${limit_s} s (sby.log)"
  exit 1
fi
