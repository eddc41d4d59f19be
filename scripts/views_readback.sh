#!/bin/bash
# ----------------------------------------------------------------------------
# views_readback.sh
# Reads every hand-off view back and judges the logs
# ----------------------------------------------------------------------------

set -u

if [ $# -ne 2 ]; then
    echo "usage: views_readback.sh VIEWS WORK" >&2
    exit 1
fi
views=$1
work=$2
threads=${THREADS:-1}
top=scafell_tce
modes="func shift capture"
corners="slow fast"

mkdir -p "$work"
failed=""
ports=$work/ports.txt
rm -f "$ports"

for name in SLOW_LIBS FAST_LIBS TECH_LEF PYTHON_EXE; do
    if [ -z "${!name:-}" ]; then
        echo "views_readback: FAIL: $name is not set"
        exit 1
    fi
done

# ============================================================================
# Log judgement
# ============================================================================

# A session passes when it exits 0, prints its PASS line and gives no warning
# or error. The kit's own libraries warn of timing groups on output pins
# (message 1212), which is the only warning let through.
judge() {
    local name=$1 log=$2 status=$3
    local noise
    noise=$(grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' "$log" \
            | grep -vE '^(Warning 1212:|\[WARNING STA-1212\]) .* timing group from output port\.$')
    if [ "$status" -ne 0 ] || [ -n "$noise" ] || ! grep -q '^views_readback: PASS' "$log"; then
        echo "views_readback: FAIL $name (exit $status, log $log)"
        [ -n "$noise" ] && echo "$noise" | head -5 | sed 's/^/    /'
        grep '^views_readback: FAIL' "$log" | sed 's/^/    /'
        failed="$failed $name"
    else
        echo "views_readback: pass $name"
    fi
}

# ============================================================================
# Files
# ============================================================================

expected="$top.gds $top.lef $top.v $top.slow.lib $top.fast.lib $top.slow.spef $top.fast.spef README.txt"
for corner in $corners; do
    for mode in $modes; do
        expected="$expected $top.$mode.$corner.sdc"
    done
done
for file in $expected; do
    if [ ! -s "$views/$file" ]; then
        echo "views_readback: FAIL files: $views/$file is missing or empty"
        failed="$failed files"
    fi
done

# Absolute paths of this machine would not resolve at the integrator
if grep -lE "(^|[[:space:]{\"'])/(opt|work|var|tmp|root|home|usr)/" "$views"/*.{sdc,lib,lef,v,txt} 2>/dev/null; then
    echo "views_readback: FAIL files: the files above hold absolute paths"
    failed="$failed paths"
fi

# ============================================================================
# Constraints
# ============================================================================

# Every kind of constraint that the source files set must survive the writer
clocks=$(sed -n 's/^create_clock -name \([a-z_]*\) .*/\1/p' constraints/common.sdc | sort | tr '\n' ' ')
if [ -z "$clocks" ]; then
    echo "views_readback: FAIL sdc: no clock found in constraints/common.sdc"
    failed="$failed sdc"
fi
for corner in $corners; do
    for mode in $modes; do
        name=$mode.$corner
        sdc=$views/$top.$name.sdc
        for command in create_clock set_clock_uncertainty set_propagated_clock set_case_analysis \
                       set_input_delay set_output_delay set_max_delay set_false_path set_timing_derate \
                       set_driving_cell set_load; do
            if ! grep -q "^$command " "$sdc" 2>/dev/null; then
                echo "views_readback: FAIL sdc $name: no $command"
                failed="$failed sdc.$name"
            fi
        done
        for clock in $clocks; do
            if ! grep -qE "^create_clock -name $clock " "$sdc" 2>/dev/null; then
                echo "views_readback: FAIL sdc $name: no clock $clock"
                failed="$failed sdc.$name"
            fi
        done
        if grep -vE '^[[:space:]]*#' "$sdc" 2>/dev/null | grep -qE '^[[:space:]]*(source|proc)[[:space:]]|mean_clock_arrival|at_mean_arrival'; then
            echo "views_readback: FAIL sdc $name: refers to the project's helpers"
            failed="$failed sdc.$name"
        fi
    done
done

# ============================================================================
# Timing sessions
# ============================================================================

# One corner a session
for corner in $corners; do
    case $corner in
        slow) libs=$SLOW_LIBS ;;
        fast) libs=$FAST_LIBS ;;
    esac
    for mode in $modes; do
        log=$work/timing.$mode.$corner.log
        CHECK=timing LIBS="$libs" NETLIST=$views/$top.v SPEF=$views/$top.$corner.spef \
            SDC=$views/$top.$mode.$corner.sdc PORTS=$ports \
            sta -no_init -no_splash -exit -threads "$threads" scripts/views_readback.tcl > "$log" 2>&1
        judge "timing $mode $corner" "$log" $?
        grep -E '^(views_readback: clocks|worst slack)' "$log" | sed 's/^/    /'
    done
done

if [ ! -s "$ports" ]; then
    echo "views_readback: FAIL: no timing session listed the ports"
    echo "views_readback: FAIL$failed ports"
    exit 1
fi

# ============================================================================
# Liberty and abstract
# ============================================================================

for corner in $corners; do
    log=$work/liberty.$corner.log
    CHECK=liberty LIBERTY=$views/$top.$corner.lib PORTS=$ports \
        sta -no_init -no_splash -exit scripts/views_readback.tcl > "$log" 2>&1
    judge "liberty $corner" "$log" $?
done

log=$work/abstract.log
CHECK=abstract LEF=$views/$top.lef PORTS=$ports \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/views_readback.tcl > "$log" 2>&1
judge abstract "$log" $?
grep '^views_readback: macro' "$log" | sed 's/^/    /'

# ============================================================================
# Layout
# ============================================================================

log=$work/gds.log
"$PYTHON_EXE" - "$views/$top.gds" "$top" > "$log" 2>&1 <<'EOF'
import sys
import klayout.db as db

path, top = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"views_readback: FAIL gds: top cells {tops}, expected [{top}]")
box = layout.top_cell().dbbox()
if box.empty():
    sys.exit(f"views_readback: FAIL gds: {top} is empty")
print(f"views_readback: cell {top} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
print("views_readback: PASS gds")
EOF
judge gds "$log" $?
grep '^views_readback: cell' "$log" | sed 's/^/    /'

# ============================================================================
# Verdict
# ============================================================================

if [ -n "$failed" ]; then
    echo "views_readback: FAIL$failed"
    exit 1
fi
echo "views_readback: PASS"
