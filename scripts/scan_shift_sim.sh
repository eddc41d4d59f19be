#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh    Scan shift simulation of a stitched netlist
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist_arg=${1:?usage: scan_shift_sim.sh NETLIST [CHAIN_FILE] [icarus|files] [+plusarg ...]}
chain_arg=${2:-$root/build/${PART:-scafell_tce}/scan_chains.txt}
simulator=${3:-icarus}
shift $(( $# < 3 ? $# : 3 ))
plusargs=("$@")

chains=16

fail() {
  echo "scan_shift: $*" >&2
  exit 1
}

source "$root/scripts/part_sources.sh"

case $simulator in
  icarus|files) ;;
  *) fail "unknown simulator $simulator" ;;
esac

# The shift runs on scan_clk alone with the fast clocks held low, so the speed
# grade only has to be one that the constraints know.
grade=${GRADE:-1000}
case $grade in
  1000|1100) ;;
  *) fail "no speed grade '$grade', GRADE must be 1000 or 1100" ;;
esac
echo "scan_shift: grade $grade, scan_clk 10 ns, clk_trc, clk_noc and clk_ring held low" >&2

netlist=$(readlink -f "$netlist_arg" || true)
chain_file=$(readlink -f "$chain_arg" || true)
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist at $netlist_arg"
[ -n "$chain_file" ] && [ -f "$chain_file" ] || fail "no chain file at $chain_arg"

kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
cell_files=(
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
)

build=$root/build/checks/scan_shift/$part/$grade/$(basename "$netlist" .v)
mkdir -p "$build/cells"

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

# One "chain length" pair a line, every chain once. Blank lines and lines
# starting with # are skipped, and anything else fails.
length_args=$(awk -v chains="$chains" '
  /^[[:space:]]*(#|$)/ { next }
  NF == 2 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && $1 < chains && $2 > 0 && !($1 in size) {
    size[$1] = $2
    next
  }
  { printf "scan_shift: line %d of the chain file not understood: %s\n", NR, $0 > "/dev/stderr"; bad = 1 }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in size)) {
        printf "scan_shift: chain %d has no length\n", chain > "/dev/stderr"
        bad = 1
      }
    }
    if (bad) exit 1
    for (chain = 0; chain < chains; chain++) printf "+length_%d=%d\n", chain, size[chain]
  }' "$chain_file") || fail "bad chain file $chain_file"
mapfile -t length_plusargs <<< "$length_args"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Run-time copies of the kit models for each flavour, with 20 ps from clock to
# output on flops and latches, so that the shift does not depend on the order
# in which a zero-delay clock tree reaches flops at different depths.
models=()
for flavour in R L SL; do
  for file in "${cell_files[@]}"; do
    copy=$build/cells/${file%.v}_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
        "$kit_cells/$file" > "$copy"
    models+=("$copy")
  done
done
models+=("$kit_cells/empty.v")

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

file_list=$build/scan_shift.f
testbench=$(part_testbench "$root/tests/scan/scan_shift_tb.sv" "$build/testbench" netlist) || exit 1
printf '%s\n' "$testbench" "$netlist" "$root"/rtl/macros/*.v "${models[@]}" > "$file_list"

# Another simulator takes the sources and the chain lengths from one list
if [ "$simulator" = files ]; then
  printf '%s\n' "${length_plusargs[@]}" | cat "$file_list" - > "$build/scan_shift_args.f"
  echo "$build/scan_shift_args.f"
  exit 0
fi

iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -c "$file_list" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log" >&2; fail "build failed, see $build/build.log"; }

log=$build/scan_shift.log
status=0
vvp -n "$build/scan_shift.vvp" "${length_plusargs[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -v '^VCD info' "$log" || true

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$summary" = "$chains passed, 0 failed" ]; then
  exit 0
fi
fail "failed (exit $status, ${summary:-no summary}), see $log"
