#!/usr/bin/env bash
# =============================================================================
# locals_repro.sh    Locals reproducer on Verilator and poppy
# =============================================================================
set -u
source=$(cd "$(dirname "$0")/../tests/locals" && pwd)/locals_in_timed_loops.sv
out=${OUT:-build/locals/repro}
mkdir -p "$out"
cd "$out"
for build in default nolife; do
  extra=""; [ "$build" = nolife ] && extra="-fno-life"
  rm -rf "vl_$build"
  verilator --binary --timing -j 1 $extra -Wno-fatal -Wno-lint -Wno-style --top-module locals_in_timed_loops \
    --Mdir "vl_$build" "$source" > "vl_$build.build.log" 2>&1 || { echo "build $build failed"; exit 1; }
  "./vl_$build/Vlocals_in_timed_loops" > "verilator_$build.log" 2>&1
done
poppy sim "$source" --top locals_in_timed_loops --timescale 1ns/1ps --threads 1 --seed 1 > poppy.log 2>&1
missing=0
for log in verilator_default verilator_nolife poppy; do
  line=$(grep -a '^REPRO' "$log.log")
  [ -n "$line" ] || { line="no REPRO line"; missing=1; }
  printf '%-18s %s\n' "$log" "$line"
done
exit $missing
