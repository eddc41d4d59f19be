#!/usr/bin/env bash
# =============================================================================
# occ_netlist_sim.sh    OCC simulation on the flat final netlist
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist_arg=${1:?usage: occ_netlist_sim.sh NETLIST [CHAIN_FILE] [icarus|files] [+plusarg ...]}
chain_arg=${2:-$root/build/${PART:-scafell_tce}/scan_chains.txt}
simulator=${3:-icarus}
shift $(( $# < 3 ? $# : 3 ))
plusargs=("$@")

ring_chain=15

fail() {
  echo "occ_netlist_sim: $*" >&2
  exit 1
}

source "$root/scripts/part_sources.sh"

case $simulator in
  icarus|files) ;;
  *) fail "unknown simulator $simulator" ;;
esac

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# Fast clock periods in ns. GRADE comes from make, and a direct call without
# it runs the base grade. DRIVE_GRADE drives the pins at another grade's
# periods while the checks keep GRADE's, as a planted fault.
grade_periods() {
  case $1 in
    1000) echo "1.0 1.25" ;;
    1100) echo "0.909 1.136" ;;
    *)    fail "no speed grade '$1', GRADE must be 1000 or 1100" ;;
  esac
}
grade=${GRADE:-1000}
periods=$(grade_periods "$grade") || exit 1
read -r trc_period noc_period <<< "$periods"
period_args=("+trc_period_ns=$trc_period" "+noc_period_ns=$noc_period")
echo "occ_netlist_sim: grade $grade, clk_trc $trc_period ns, clk_noc $noc_period ns" >&2
if [ -n "${DRIVE_GRADE:-}" ]; then
  periods=$(grade_periods "$DRIVE_GRADE") || exit 1
  read -r trc_drive noc_drive <<< "$periods"
  period_args+=("+drive_trc_period_ns=$trc_drive" "+drive_noc_period_ns=$noc_drive")
  echo "occ_netlist_sim: planted fault, pins driven at grade $DRIVE_GRADE ($trc_drive ns, $noc_drive ns)" >&2
fi

netlist=$(readlink -f "$netlist_arg" || true)
chain_file=$(readlink -f "$chain_arg" || true)
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist at $netlist_arg"
[ -n "$chain_file" ] && [ -f "$chain_file" ] || fail "no chain file at $chain_arg"

# The testbench reaches the OCC output gates by their instance names
for occ in ${core_prefix}u_occ_trc ${core_prefix}u_occ_noc; do
  grep -q "\\\\$occ\\.u_clock_or " "$netlist" || fail "no instance $occ.u_clock_or in $netlist"
done

kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
cell_files=(
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
)

build=$root/build/occ/$part/$grade/netlist_$(basename "$netlist" .v)${DRIVE_GRADE:+_driven_$DRIVE_GRADE}
mkdir -p "$build/cells"

# -----------------------------------------------------------------------------
# Ring chain length
# -----------------------------------------------------------------------------

ring_length=$(awk -v chain="$ring_chain" '$1 == chain && NF == 2 && $2 ~ /^[0-9]+$/ { print $2; found++ }
  END { if (found != 1) exit 1 }' "$chain_file") || fail "chain $ring_chain has no single length in $chain_file"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Run-time copies of the kit models for each flavour. Flops and latches get
# 20 ps from clock to output, because the zero-delay clock tree reaches flops
# at different depths in the same time step.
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

file_list=$build/occ_netlist.f
testbench=$(part_testbench "$root/tests/occ/occ_netlist_tb.sv" "$build/testbench" netlist) || exit 1
printf '%s\n' "$root/tests/occ/occ_clock_monitor.sv" "$testbench" "$netlist" \
  "$root"/rtl/macros/*.v "${models[@]}" > "$file_list"

# Another simulator takes the sources and the chain length from one list
if [ "$simulator" = files ]; then
  printf '%s\n' "+ring_chain_length=$ring_length" "${period_args[@]}" | cat "$file_list" - > "$build/occ_netlist_args.f"
  echo "$build/occ_netlist_args.f"
  exit 0
fi

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$build/occ_netlist.vvp" -s occ_netlist_tb -c "$file_list" > "$build/icarus_build.log" 2>&1 \
  || { tail -n 40 "$build/icarus_build.log" >&2; fail "build failed, see $build/icarus_build.log"; }

log=$build/icarus.log
status=0
vvp -n "$build/occ_netlist.vvp" "+ring_chain_length=$ring_length" "${period_args[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?
cat "$log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  exit 0
fi
fail "failed (exit $status, ${summary:-no summary}), see $log"
