#!/usr/bin/env bash
# =============================================================================
# run_capture_ring_tb.sh    Build and run the capture ring unit testbench
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}/capture_ring
kit_cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Each fault is a line of the ring replaced by another; the line must occur
# exactly once, so that an edit of the RTL that moves it stops the script.
fault_names=(bank_select_unregistered both_banks_written start_pointer_off)
fault_from=(
  "      assign store_read_data = read_bank ? bank_1_read_data : macro_read_data;"
  "        .write_enable  (write_enable & write_high),"
  "      read_pointer   <= write_pointer - fill_q[ADDRESS_BITS-1:0];"
)
fault_to=(
  "      assign store_read_data = read_high ? bank_1_read_data : macro_read_data;"
  "        .write_enable  (write_enable),"
  "      read_pointer   <= write_pointer - fill_q[ADDRESS_BITS-1:0] + 1'b1;"
)

plant() {
  local index=$1 copy=$2
  mkdir -p "$copy"
  python3 - "$root/rtl/tce_capture_ring.v" "$copy/tce_capture_ring.v" \
    "${fault_from[$index]}" "${fault_to[$index]}" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("run_capture_ring_tb: planted fault line not found once: " + old)
open(target, "w").write(text.replace(old, new))
PY
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# Arguments: build folder, depth, folder of tce_capture_ring.v
build_bench() {
  local folder=$1 depth=$2 ring_dir=$3
  mkdir -p "$folder"
  verilator --binary --timing -j 4 --threads 1 --top-module capture_ring_tb -GDEPTH="$depth" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --Mdir "$folder/verilator" \
    "$root/tests/unit/capture_ring_tb.sv" "$ring_dir/tce_capture_ring.v" \
    "$root/rtl/tce_ram_128x64_2p.v" "$root/rtl/tce_clock_gate.v" "$root/rtl/macros/fakeregfile_128x64.v" \
    "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$folder/build.log" 2>&1 \
    || { tail -n 40 "$folder/build.log" >&2; exit 1; }
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

status=0

# Arguments: expectation (pass or fail), label, binary, plusargs
judge() {
  local expect=$1 label=$2 binary=$3
  shift 3
  local log=$build/$(echo "$label $*" | tr -c 'A-Za-z0-9=\n' '_').log
  local passed=0
  if "$binary" "$@" > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" \
      && ! grep -qE "BENCH FAIL|%Error" "$log"; then
    passed=1
  fi
  local verdict
  if [ "$expect" = pass ]; then
    verdict=$([ $passed = 1 ] && echo "PASS" || echo "FAIL")
    [ $passed = 1 ] || status=1
  else
    verdict=$([ $passed = 0 ] && echo "FAILED AS EXPECTED" || echo "PASSED, EXPECTED TO FAIL")
    [ $passed = 0 ] || status=1
  fi
  echo "$verdict  $label $*  ($log)"
}

for depth in 128 256; do
  build_bench "$build/depth_$depth" "$depth" "$root/rtl"
  binary=$build/depth_$depth/verilator/Vcapture_ring_tb
  for seed in 1 2 3; do
    judge pass "depth $depth" "$binary" +seed=$seed
  done
  judge fail "depth $depth" "$binary" +seed=1 +corrupt=0
done

# The bank faults exist only at 256
for index in "${!fault_names[@]}"; do
  name=${fault_names[$index]}
  plant "$index" "$build/fault_$name/rtl"
  build_bench "$build/fault_$name" 256 "$build/fault_$name/rtl"
  judge fail "depth 256 fault $name" "$build/fault_$name/verilator/Vcapture_ring_tb" +seed=1
done

exit $status
