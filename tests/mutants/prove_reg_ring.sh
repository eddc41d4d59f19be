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
# With a third argument bit60_zero, both copies read bit 60 of STATUS and of
# the index table at 0 (reg_ring_miter.sv)
defines=
case ${3:-} in
  "") ;;
  bit60_zero) defines=-DBIT60_ZERO ;;
  *) echo "PROOF FAIL $name: unknown option '$3'"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work"
cp "$root"/rtl/{tce_sync.v,tce_handshake.v,tce_reg_ring.v} "$root"/tests/mutants/{clock_gate_model.v,reg_ring_miter.sv,reg_ring_miter.ys} "$work"
# The changed copy gets its own handshake module too, since a mutant may
# change it
sed -e 's/^module tce_reg_ring #(/module tce_reg_ring_changed #(/' -e 's/^  tce_handshake #(/  tce_handshake_changed #(/' \
  "$changed_rtl/tce_reg_ring.v" > "$work/changed_reg_ring.v"
sed 's/^module tce_handshake #(/module tce_handshake_changed #(/' "$changed_rtl/tce_handshake.v" > "$work/changed_handshake.v"
sed -i "s/^read_verilog -formal -sv reg_ring_miter.sv$/read_verilog -formal -sv $defines reg_ring_miter.sv/" "$work/reg_ring_miter.ys"
grep -q "^read_verilog -formal -sv $defines reg_ring_miter.sv$" "$work/reg_ring_miter.ys" \
  || { echo "PROOF FAIL $name: reg_ring_miter.ys does not read the miter as expected"; exit 1; }
cd "$work"

yosys -q -l yosys.log -s reg_ring_miter.ys > /dev/null 2>&1 || { echo "PROOF FAIL $name: the miter did not build (yosys.log)"; exit 1; }

# Signal correspondence merges the registers that both copies hold equal,
# which leaves property-directed reachability a model of half the size.
timeout $((limit_s + 60)) yosys-abc -c "read_aiger miter.aig; strash; print_stats; scorr; print_stats; pdr -T $limit_s; print_status" \
  > abc.log 2>&1 || true

# Signal correspondence can merge every register and leave the miter's output
# a constant, with no model for PDR. ABC's dprove (signal correspondence and
# induction on the miter) then decides it on its own.
if grep -q 'lat = *0 *and = *0 ' abc.log && ! grep -q '^Property proved' abc.log; then
  timeout $((limit_s + 60)) yosys-abc -c "read_aiger miter.aig; strash; dprove" > dprove.log 2>&1 || true
  if grep -q '^Networks are equivalent' dprove.log; then
    echo "PROOF PASS $name: register ring equal at its outputs (signal correspondence merges every register; dprove: equivalent)"
    exit 0
  fi
  echo "PROOF FAIL $name: signal correspondence left no model and dprove did not prove it (dprove.log)"
  exit 1
fi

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
