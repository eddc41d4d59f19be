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
top=${PART:-scafell_tce}
modes="func shift capture"
corners="slow fast"

mkdir -p "$work"
failed=""
ports=$work/ports.txt
rm -f "$ports"

for name in GRADES SLOW_LIBS FAST_LIBS TECH_LEF PYTHON_EXE; do
    if [ -z "${!name:-}" ]; then
        echo "views_readback: FAIL: $name is not set"
        exit 1
    fi
done
grades=$GRADES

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
for grade in $grades; do
    for corner in $corners; do
        for mode in $modes; do
            expected="$expected $top.$grade.$mode.$corner.sdc"
        done
    done
done
for file in $expected; do
    if [ ! -s "$views/$file" ]; then
        echo "views_readback: FAIL files: $views/$file is missing or empty"
        failed="$failed files"
    fi
done

# The notes list every file of the folder, and the folder holds nothing else
for path in "$views"/*; do
    file=${path##*/}
    if ! awk -v file="$file" '$1 == file { found = 1 } END { exit !found }' "$views/README.txt" 2>/dev/null; then
        echo "views_readback: FAIL files: README.txt does not list $file"
        failed="$failed readme"
    fi
    if [[ " $expected " != *" $file "* ]]; then
        echo "views_readback: FAIL files: $file is not a hand-off view"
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
for grade in $grades; do
    for corner in $corners; do
        for mode in $modes; do
            name=$grade.$mode.$corner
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
done

# ============================================================================
# Clock periods of each grade
# ============================================================================

# Each clock that a grade's sign-off limits name must keep the limits' period
# in every SDC file of that grade, shift mode included. The base grade's
# limits file carries no grade in its name. Each part has its own files.
declare -A grade_periods
for grade in $grades; do
    case $grade in
        1000) limits=signoff/$top.limits.toml ;;
        *)    limits=signoff/${top}_$grade.limits.toml ;;
    esac
    periods=$("$PYTHON_EXE" - "$limits" <<'PYTHON'
import sys
import tomllib

path = sys.argv[1]
with open(path, "rb") as handle:
    limits = tomllib.load(handle)
periods = {}
for clock in limits.get("timing", {}).get("clock", []):
    for name in clock["name"]:
        period = round(clock["period_ns"] * 1000, 3)
        if periods.setdefault(name, period) != period:
            sys.exit(f"{path}: {name} has periods of {periods[name]:g} and {period:g} ps")
if not {"clk_trc", "clk_noc"} <= set(periods):
    sys.exit(f"{path}: no period of clk_trc or clk_noc")
print(" ".join(f"{name} {period:g}" for name, period in sorted(periods.items())))
PYTHON
    )
    if [ $? -ne 0 ] || [ -z "$periods" ]; then
        echo "views_readback: FAIL periods: no clock periods for grade $grade in $limits"
        failed="$failed periods.$grade"
    fi
    grade_periods[$grade]=$periods
    echo "views_readback: grade $grade, periods in ps from $limits: $periods"
done

# ============================================================================
# Timing sessions
# ============================================================================

# One corner a session, and each SDC file against its own grade
for grade in $grades; do
    for corner in $corners; do
        case $corner in
            slow) libs=$SLOW_LIBS ;;
            fast) libs=$FAST_LIBS ;;
        esac
        for mode in $modes; do
            name=$grade.$mode.$corner
            log=$work/timing.$name.log
            CHECK=timing LIBS="$libs" NETLIST=$views/$top.v SPEF=$views/$top.$corner.spef \
                SDC=$views/$top.$name.sdc PERIODS="${grade_periods[$grade]}" PORTS=$ports \
                sta -no_init -no_splash -exit -threads "$threads" scripts/views_readback.tcl > "$log" 2>&1
            judge "timing $grade $mode $corner" "$log" $?
            grep -E '^(views_readback: clocks|worst slack)' "$log" | sed 's/^/    /'
        done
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
