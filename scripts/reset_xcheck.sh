#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh    Source list for the reset unknown check
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_kind=${1:?usage: reset_xcheck.sh rtl|NETLIST.v|LIST.f}

kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
cell_files=(
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
)

fail() {
  echo "reset_xcheck: $*" >&2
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
echo "reset_xcheck: grade $grade, clk_trc $trc_period ns, clk_noc $noc_period ns" >&2

# Paths in a list are taken from the folder given, unless absolute
read_list() {
  local list=$1 base=$2 line
  [ -f "$list" ] || fail "no file list at $list"
  while read -r line || [ -n "$line" ]; do
    line=${line%%//*}
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [ -n "$line" ] || continue
    case $line in
      [+-]*) echo "$line" ;;
      /*)    echo "$line" ;;
      *)     echo "$base/$line" ;;
    esac
  done < "$list"
}

# -----------------------------------------------------------------------------
# Design sources
# -----------------------------------------------------------------------------

case $source_kind in
  rtl)
    build=$root/build/checks/reset_xcheck/$part/$grade/rtl
    mapfile -t design < <(part_rtl | sed "s|^|$root/|")
    design+=("$root"/rtl/macros/*.v)
    ;;
  *.f)
    list=$(readlink -f "$source_kind")
    build=$root/build/checks/reset_xcheck/$part/$grade/list_$(basename "$list" .f)
    mapfile -t design < <(read_list "$list" "$(dirname "$list")")
    ;;
  *)
    netlist=$(readlink -f "$source_kind")
    [ -f "$netlist" ] || fail "no netlist at $source_kind"
    build=$root/build/checks/reset_xcheck/$part/$grade/netlist_$(basename "$netlist" .v)
    design=("$netlist" "$root"/rtl/macros/*.v)
    ;;
esac

for file in "${design[@]}"; do
  case $file in
    [+-]*) ;;
    *) [ -f "$file" ] || fail "missing source $file" ;;
  esac
done
grep -qs "^\s*module\s\+$part\b" "${design[@]}" 2>/dev/null \
  || fail "no module $part in the sources of $source_kind"
testbench=$(part_testbench "$root/scripts/reset_xcheck.sv" "$build/testbench" rtl) || exit 1

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Flops and latches get 20 ps from clock to output in run-time copies of the
# kit models. With a zero-delay clock tree a flop on a deeper branch would
# otherwise take its neighbour's new value on the same edge.
mkdir -p "$build/cells"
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
# List
# -----------------------------------------------------------------------------

file_list=$build/reset_xcheck.f
{
  printf '%s\n' "$testbench" "${design[@]}" "${models[@]}" | awk '!seen[$0]++'
  printf '%s\n' "+trc_period_ns=$trc_period" "+noc_period_ns=$noc_period"
} > "$file_list"
echo "$file_list"
