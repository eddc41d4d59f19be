#!/usr/bin/env bash
# =============================================================================
# prove_reg_ring.sh    Register ring of a mutant copy against rtl/
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
changed_rtl=$(cd "$1" && pwd)
work=$2
name=$(basename "$(dirname "$changed_rtl")")
limit_s=${PROOF_LIMIT_S:-600}

rm -rf "$work"
mkdir -p "$work"
cp "$root"/rtl/{tce_sync.v,tce_handshake.v,tce_reg_ring.v} "$root"/tests/mutants/{clock_gate_model.v,reg_ring_miter.sv,reg_ring_miter.ys} "$work"
sed 's/^module tce_reg_ring #(/module tce_reg_ring_changed #(/' "$changed_rtl/tce_reg_ring.v" > "$work/changed_reg_ring.v"
cd "$work"

yosys -q -l yosys.log -s reg_ring_miter.ys > /dev/null 2>&1 || { echo "PROOF FAIL $name: the miter did not build (yosys.log)"; exit 1; }

# Signal correspondence merges the registers that both copies hold equal,
# which leaves property-directed reachability a model of half the size.
timeout $((limit_s + 60)) yosys-abc -c "read_aiger miter.aig; strash; print_stats; scorr; print_stats; pdr -T $limit_s; print_status" \
  > abc.log 2>&1 || true

if grep -q '^Property proved' abc.log; then
  frames=$(sed -n 's/.*Frames = \([0-9]*\).*/\1/p' abc.log | tail -n 1)
  echo "PROOF PASS $name: register ring equal at its outputs (signal correspondence, then PDR; invariant at frame ${frames:-?})"
elif grep -q 'was asserted in frame' abc.log; then
  echo "PROOF FAIL $name: counterexample, $(grep -o 'Output [0-9]* of miter.*asserted in frame [0-9]*' abc.log | head -n 1)"
  exit 1
else
  echo "PROOF FAIL $name: undecided within ${limit_s} s (abc.log)"
  exit 1
fi
