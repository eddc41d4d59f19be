#!/usr/bin/env bash
# =============================================================================
# capture_sim.sh    Capture determinism simulation on RTL or netlist
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: capture_sim.sh rtl|LIST.f|NETLIST.v CHAIN_FILE [icarus|files|runs|verdict TAG] [+plusarg ...]"
source_kind=${1:?$usage}
shift

fail() {
  echo "capture_sim: $*" >&2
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
echo "capture_sim: grade $grade, clk_trc $trc_period ns, clk_noc $noc_period ns" >&2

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
    kind=rtl
    build=$root/build/checks/capture/$part/$grade/rtl
    mapfile -t design < <(part_rtl | sed "s|^|$root/|")
    design+=("$root"/rtl/macros/*.v)
    ;;
  *.f)
    kind=rtl
    list=$(readlink -f "$source_kind")
    build=$root/build/checks/capture/$part/$grade/list_$(basename "$list" .f)
    mapfile -t design < <(read_list "$list" "$(dirname "$list")")
    ;;
  *)
    kind=netlist
    netlist=$(readlink -f "$source_kind" || true)
    [ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist at $source_kind"
    chain_arg=${1:?$usage}
    shift
    chain_file=$(readlink -f "$chain_arg" || true)
    [ -n "$chain_file" ] && [ -f "$chain_file" ] || fail "no chain file at $chain_arg"
    build=$root/build/checks/capture/$part/$grade/netlist_$(basename "$netlist" .v)
    design=("$netlist" "$root"/rtl/macros/*.v)
    ;;
esac
mode=${1:-icarus}
shift $(( $# < 1 ? $# : 1 ))
tag=icarus
if [ "$mode" = verdict ]; then
  tag=${1:?$usage}
  shift
fi
plusargs=("$@")

case $mode in
  icarus|files|runs|verdict) ;;
  *) fail "unknown mode $mode" ;;
esac

for file in "${design[@]}"; do
  case $file in
    [+-]*) ;;
    *) [ -f "$file" ] || fail "missing source $file" ;;
  esac
done
grep -qs "^\s*module\s\+$part\b" "${design[@]}" 2>/dev/null || fail "no module $part in $source_kind"
mkdir -p "$build/cells"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Run-time copies of the kit models for each flavour. Flops and latches get
# 20 ps from clock to output, because the zero-delay clock tree reaches flops
# at different depths in the same time step.
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
cell_files=(
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
)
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
# Chain order and TEST_CONTROL places
# -----------------------------------------------------------------------------

run_args=("+trc_period_ns=$trc_period" "+noc_period_ns=$noc_period")
if [ "$kind" = netlist ]; then
  top=capture_netlist_tb
  testbench=$(part_testbench "$root/tests/capture/capture_netlist_tb.sv" "$build/testbench" netlist) || exit 1
  python3 "$root/scripts/capture_compare.py" chains "$netlist" "$chain_file" "$build/chains.map" \
    || fail "chain order of $netlist does not match $chain_file"
  for chain in $(awk '!/^#/ { print $1 }' "$build/chains.map" | sort -un); do
    run_args+=("+length_$chain=$(awk -v chain="$chain" '$1 == chain' "$build/chains.map" | wc -l)")
  done
  for bit in 0 1; do
    place=$(awk -v name="${core_prefix}u_reg_ring.test_control_q[$bit]" 'index($5, name) == 1 { print $1, $2, $3 }' "$build/chains.map")
    [ "$(echo "$place" | wc -w)" -eq 3 ] || fail "TEST_CONTROL bit $bit is not on a chain once"
    read -r chain position parity <<< "$place"
    run_args+=("+test_control_chain_$bit=$chain" "+test_control_position_$bit=$position"
               "+test_control_parity_$bit=$parity")
  done
else
  top=capture_rtl_tb
  testbench=$(part_testbench "$root/tests/capture/capture_rtl_tb.sv" "$build/testbench" rtl) || exit 1
fi

file_list=$build/capture.f
{
  printf '%s\n' "$testbench" "${design[@]}" "${models[@]}" | awk '!seen[$0]++'
  printf '%s\n' "${run_args[@]}"
} > "$file_list"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# One line a run: its name and plusargs. The netlist runs load each TEST_CONTROL
# setting and capture at eight phases. The RTL runs start the last ring access
# one to eight cycles before E0 with each setting, to a noc register, to a
# register on both sides, or to a trc register.
runs() {
  local setting lead frame
  if [ "$kind" = netlist ]; then
    for setting in 0 1 2 3; do
      echo "setting_$setting +settings=$((1 << setting))"
    done
  else
    for setting in 0 1 2 3; do
      for lead in 1 2 3 4 5 6 7 8; do
        for frame in 0 1 2; do
          echo "setting_${setting}_lead_${lead}_frame_$frame +setting=$setting +lead_cycles=$lead +frame_kind=$frame"
        done
      done
    done
  fi
}

# Icarus is slower by far. Its netlist run loads TEST_CONTROL 11 alone, with
# two phases in each of four runs, which is possible because every capture
# starts from the same load. Its RTL runs take the last access to the noc side
# five to eight cycles before E0, where the handshakes are still in flight.
icarus_runs() {
  local first setting lead frame
  if [ "$kind" = netlist ]; then
    for first in 0 2 4 6; do
      echo "phases_$first +settings=8 +phase_first=$first +phase_count=2"
    done
  else
    for setting in 0 1 2 3; do
      for lead in 5 6 7 8; do
        for frame in 0 1; do
          echo "setting_${setting}_lead_${lead}_frame_$frame +setting=$setting +lead_cycles=$lead +frame_kind=$frame"
        done
      done
    done
  fi
}

case $mode in
  files)
    echo "$file_list"
    exit 0
    ;;
  runs)
    runs
    exit 0
    ;;
esac

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

if [ "$mode" = icarus ]; then
  rm -f "$build"/icarus_*.log "$build"/icarus_*.unload "$build"/icarus_*.vcd
  grep -v '^+' "$file_list" > "$build/icarus_sources.f"
  mapfile -t fixed_args < <(grep '^+' "$file_list" || true)
  iverilog -g2012 -o "$build/capture.vvp" -s "$top" -c "$build/icarus_sources.f" > "$build/build_icarus.log" 2>&1 \
    || { tail -n 40 "$build/build_icarus.log" >&2; fail "build failed, see $build/build_icarus.log"; }

  # Up to four runs at a time, one thread each
  jobs=${CAPTURE_JOBS:-4}
  running=0
  while read -r name run_args; do
    # shellcheck disable=SC2086
    vvp -n "$build/capture.vvp" "${fixed_args[@]}" $run_args "+output=$build/icarus_$name" "${plusargs[@]}" \
      > "$build/icarus_$name.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done < <(icarus_runs)
  wait || true
fi

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Every run must end with its own checks passed, and its unloads or dumps are
# then compared across phases.
status=0
logs=0
for log in "$build/${tag}"_*.log; do
  [ -f "$log" ] || continue
  logs=$((logs + 1))
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if ! echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
    grep -E '^(FAIL|ERROR|.*error)' "$log" | head -n 20 || true
    echo "capture_sim: $(basename "$log" .log): ${summary:-no summary}"
    status=1
  fi
done
[ "$logs" -gt 0 ] || fail "no run logs $build/${tag}_*.log"
if [ "$tag" = icarus ]; then
  expected=$(icarus_runs | wc -l)
else
  expected=$(runs | wc -l)
fi
[ "$logs" -eq "$expected" ] || { echo "capture_sim: $logs run logs, $expected expected"; status=1; }

grep -h '^capture_netlist: load\|^capture_rtl: TEST_CONTROL' "$build/${tag}"_*.log || true
mask_args=()
[ -n "${CAPTURE_MASK:-}" ] && mask_args=(--mask "$CAPTURE_MASK")
if [ "$kind" = netlist ]; then
  cat "$build/${tag}"_*.unload > "$build/${tag}.unload" 2>/dev/null || true
  loads=$(grep -h '^capture_netlist: load' "$build/${tag}"_*.log | awk '{print $3}' | sort -u | wc -l)
  python3 "$root/scripts/capture_compare.py" unload "$build/${tag}.unload" "$build/chains.map" \
    --loads "$loads" "${mask_args[@]}" || status=1
else
  python3 "$root/scripts/capture_compare.py" state "$build/${tag}"_*.vcd "${mask_args[@]}" || status=1
fi
[ "$status" -eq 0 ] || fail "failed, see the logs in $build"
echo "capture_sim: PASS"
