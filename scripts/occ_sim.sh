#!/usr/bin/env bash
# =============================================================================
# occ_sim.sh    OCC simulation on RTL or a gate netlist
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_kind=${1:?usage: occ_sim.sh rtl|NETLIST [icarus|verilator|files] [+plusarg ...]}
simulator=${2:-icarus}
shift $(( $# < 2 ? $# : 2 ))
plusargs=("$@")

fail() {
  echo "occ_sim: $*" >&2
  exit 1
}

source "$root/scripts/part_sources.sh"

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# Fast clock periods in ns. GRADE comes from make, and a direct call without
# it runs the base grade.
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
echo "occ_sim: grade $grade, clk_trc $trc_period ns, clk_noc $noc_period ns" >&2

kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
cell_files=(
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

if [ "$source_kind" = rtl ]; then
  build=$root/build/occ/$part/$grade/rtl
  design=("$root/rtl/tce_occ.v" "$root/rtl/tce_sync.v" "$root/rtl/tce_clock_gate.v")
else
  # The testbench instantiates tce_occ, so the netlist must keep that module.
  netlist=$(readlink -f "$source_kind")
  [ -f "$netlist" ] || fail "no netlist at $source_kind"
  build=$root/build/occ/$part/$grade/netlist_$(basename "$netlist" .v)
  design=("$netlist")
fi
mkdir -p "$build"

# The kit models only the regular threshold voltage. Netlists with LVT or SLVT
# cells get renamed run-time copies of the same models.
models=()
for file in "${cell_files[@]}"; do
  models+=("$kit_cells/$file")
done
if [ "$source_kind" != rtl ]; then
  mkdir -p "$build/cells"
  for flavour in L SL; do
    for file in "${cell_files[@]}"; do
      copy=$build/cells/${file%.v}_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit_cells/$file" > "$copy"
      models+=("$copy")
    done
  done
  models+=("$kit_cells/empty.v")
fi

file_list=$build/occ_sim.f
printf '%s\n' "$root/tests/occ/occ_clock_monitor.sv" "$root/tests/occ/occ_tb.sv" \
  "${design[@]}" "${models[@]}" > "$file_list"

# Another simulator takes the sources and the periods from one list
if [ "$simulator" = files ]; then
  printf '%s\n' "${period_args[@]}" | cat "$file_list" - > "$build/occ_sim_args.f"
  echo "$build/occ_sim_args.f"
  exit 0
fi

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

log=$build/$simulator.log
case $simulator in
  icarus)
    iverilog -g2012 -o "$build/occ_tb.vvp" -s occ_tb -c "$file_list" 2> "$build/icarus_build.log" \
      || { cat "$build/icarus_build.log" >&2; exit 1; }
    vvp -n "$build/occ_tb.vvp" "${period_args[@]}" "${plusargs[@]}" | tee "$log"
    ;;
  verilator)
    # Verilator lets a kit flip-flop table pass its new value on through the next flop on the same edge.
    # The flow's plain models replace DFFHQNx1 to x3 (first declaration wins), and other flops are refused.
    flops=()
    if [ "$source_kind" != rtl ]; then
      others=$(grep -oE '\b(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b' "$netlist" \
        | sed -E 's/_ASAP7_75t_.*//' | sort -u | grep -vE '^DFFHQNx[123]$' || true)
      if [ -n "$others" ]; then
        fail "Verilator can't model $(echo $others) here, use icarus"
      fi
      flops=("$kit_cells/dff.v")
      for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit_cells/dff.v" > "$build/cells/dff_$flavour.v"
        flops+=("$build/cells/dff_$flavour.v")
      done
    fi
    verilator --binary --timing -j 2 --threads 1 --top-module occ_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP \
      --Mdir "$build/verilator" "${flops[@]}" -f "$file_list" > "$build/verilator_build.log" 2>&1 \
      || { tail -n 40 "$build/verilator_build.log" >&2; exit 1; }
    "$build/verilator/Vocc_tb" "${period_args[@]}" "${plusargs[@]}" | tee "$log"
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  exit 0
fi
fail "failed, see $log"
