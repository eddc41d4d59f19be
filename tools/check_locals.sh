#!/usr/bin/env bash
# =============================================================================
# check_locals.sh    Locals set in timed loops, on both simulators
# =============================================================================
#
# ROOT   checkout whose tb/, model/ and rtl/ are checked (default: this checkout)
# TB     testbench folder to check (default: $ROOT/tb)
# OUT    work folder (default: build/locals/check)
# RUNS   run names to use (default: all runs of scripts/run_bench.sh)
# PERIODS plusargs of the clock periods (default: the base grade)
#
# Exit 0 only when every probe site reads the same values in Verilator with and
# without its variable-lifetime pass, the four-state simulator reads the same
# values, and every run of every build ends in BENCH PASS.

set -uo pipefail

here=$(cd "$(dirname "$0")/../tests/locals" && pwd)
ROOT=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
TB=${TB:-$ROOT/tb}
OUT=${OUT:-$ROOT/build/locals/check}
PERIODS=${PERIODS:-+period_ns=1.0 +noc_period_ns=1.25}
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

# JUDGE_ONLY=1 judges the logs of an earlier check in OUT again
status=0
[ "${JUDGE_ONLY:-0}" = 1 ] || rm -rf "$OUT"
mkdir -p "$OUT"
cd "$ROOT"

# -----------------------------------------------------------------------------
# Sources and runs from the bench script
# -----------------------------------------------------------------------------

scripts/run_bench.sh files > "$OUT/files.txt" || exit 1
scripts/run_bench.sh runs > "$OUT/runs.txt" || exit 1
bench_files=()
other_files=()
while read -r file; do
  case $file in
    tb/*|model/tce_model_pkg.sv) bench_files+=("$file") ;;
    *) other_files+=("$file") ;;
  esac
done < "$OUT/files.txt"
# The bench files of TB, with the model taken from ROOT
sources=()
for file in "${bench_files[@]}"; do
  case $file in
    tb/*) sources+=("$TB/${file#tb/}") ;;
    *) sources+=("$ROOT/$file") ;;
  esac
done
absolute_other=()
for file in "${other_files[@]}"; do
  case $file in /*) absolute_other+=("$file") ;; *) absolute_other+=("$ROOT/$file") ;; esac
done

mapfile -t runs < "$OUT/runs.txt"
if [ -n "${RUNS:-}" ]; then
  selected=()
  for run in "${runs[@]}"; do
    name=${run%% *}; name=${name#+test=}
    for wanted in $RUNS; do [ "$wanted" = "$name" ] && selected+=("$run"); done
  done
  runs=("${selected[@]}")
fi
[ "${#runs[@]}" -gt 0 ] || { echo "CHECK FAIL: no runs"; exit 1; }

if [ "${JUDGE_ONLY:-0}" != 1 ]; then

# -----------------------------------------------------------------------------
# Listing and probed copies
# -----------------------------------------------------------------------------

python3 "$here/locals_scan.py" list "${sources[@]}" > "$OUT/list.txt" || { echo "CHECK FAIL: listing"; exit 1; }
python3 "$here/locals_scan.py" list --json "${sources[@]}" > "$OUT/list.json" || exit 1
for mode in after top set; do
  python3 "$here/locals_scan.py" instrument "$mode" "$OUT/tb_$mode" "${sources[@]}" > "$OUT/instrument_$mode.txt" \
    || { echo "CHECK FAIL: probes ($mode)"; exit 1; }
done

# -----------------------------------------------------------------------------
# Builds: Verilator as the bench script builds it, and without its
# variable-lifetime pass (-fno-life), which is the reference
# -----------------------------------------------------------------------------

verilate() {
  local dir=$1; shift
  local extra=$1; shift
  verilator --binary --timing -j 2 --threads 1 --top-module scafell_tce_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN $extra \
    --Mdir "$dir" "$@" > "$dir.log" 2>&1
}

for copy in plain after top set; do
  if [ "$copy" = plain ]; then
    copy_sources=("${sources[@]}")
  else
    copy_sources=()
    for file in "${sources[@]}"; do copy_sources+=("$OUT/tb_$copy/$(basename "$file")"); done
  fi
  printf '%s\n' "${copy_sources[@]}" "${absolute_other[@]}" > "$OUT/$copy.f"
  for build in default nolife; do
    extra=""; [ "$build" = nolife ] && extra="-fno-life"
    if ! verilate "$OUT/vl_${copy}_$build" "$extra" "${copy_sources[@]}" "${absolute_other[@]}"; then
      echo "CHECK FAIL: Verilator build $copy $build (see $OUT/vl_${copy}_$build.log)"
      exit 1
    fi
  done
done

# -----------------------------------------------------------------------------
# Runs: two simulations at a time
# -----------------------------------------------------------------------------

run_one() {
  local copy=$1 build=$2 run=$3
  local name=${run%% *}; name=${name#+test=}
  local log=$OUT/logs/${copy}_${build}_$name.log
  case $build in
    poppy) timeout 1200 poppy sim -f "$OUT/$copy.f" --top scafell_tce_tb --timescale 1ns/1ps --threads 1 --seed 1 \
             $run $PERIODS > "$log" 2>&1 < /dev/null ;;
    *) timeout 1200 "$OUT/vl_${copy}_$build/Vscafell_tce_tb" $run $PERIODS > "$log" 2>&1 < /dev/null ;;
  esac
}

mkdir -p "$OUT/logs"
jobs_list=()
for copy in plain after top set; do
  for build in default nolife; do
    for run in "${runs[@]}"; do jobs_list+=("$copy|$build|$run"); done
  done
  if [ "$copy" != plain ]; then
    for run in "${runs[@]}"; do jobs_list+=("$copy|poppy|$run"); done
  fi
done
running=0
for job in "${jobs_list[@]}"; do
  IFS='|' read -r copy build run <<< "$job"
  run_one "$copy" "$build" "$run" &
  running=$((running + 1))
  if [ "$running" -ge 2 ]; then wait -n; running=$((running - 1)); fi
done
wait

fi

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

verdict() {
  local log=$1
  [ -f "$log" ] || { echo "no log"; return; }
  if [ "$(grep -av '^- ' "$log" | grep -v 'warning' | tail -n 1)" = "BENCH PASS" ] && ! grep -aq 'BENCH FAIL' "$log"; then
    echo pass
  else
    echo "FAIL $(grep -a -m 1 'BENCH FAIL' "$log")"
  fi
}

{
  echo "Runs ($PERIODS)"
  printf '%-18s' run; for key in plain plain_nl after after_nl after_p top top_nl top_p set set_nl set_p; do printf ' %-8s' $key; done; echo
  for run in "${runs[@]}"; do
    name=${run%% *}; name=${name#+test=}
    row=$(printf '%-18s' "$name")
    for key in plain_default plain_nolife after_default after_nolife after_poppy top_default top_nolife top_poppy \
               set_default set_nolife set_poppy; do
      v=$(verdict "$OUT/logs/${key}_$name.log")
      [ "$v" = pass ] || status=1
      row+=$(printf ' %-8s' "${v%% *}")
    done
    echo "$row"
  done
} > "$OUT/verdicts.txt"
cat "$OUT/verdicts.txt"
if awk 'NR > 2' "$OUT/verdicts.txt" | grep -qv '^[^ ]* *\(pass *\)*$'; then status=1; fi

# Plain bench: the whole log, without the simulator's own closing lines
echo
echo "Plain bench, Verilator default against -fno-life"
for run in "${runs[@]}"; do
  name=${run%% *}; name=${name#+test=}
  if diff <(grep -av '^- ' "$OUT/logs/plain_default_$name.log") <(grep -av '^- ' "$OUT/logs/plain_nolife_$name.log") \
       > "$OUT/logs/plain_diff_$name.txt"; then
    printf '%-18s same\n' "$name"
  else
    printf '%-18s DIFFER (%s)\n' "$name" "$OUT/logs/plain_diff_$name.txt"
    status=1
  fi
done > "$OUT/plain_diff.txt"
cat "$OUT/plain_diff.txt"
grep -q DIFFER "$OUT/plain_diff.txt" && status=1

# Probed copies
for copy in after top; do
  for pair in "nolife default" "nolife poppy"; do
    set -- $pair
    echo
    echo "Probes at the $copy sites: Verilator -fno-life against $2"
    for run in "${runs[@]}"; do
      name=${run%% *}; name=${name#+test=}
      report=$OUT/logs/compare_${copy}_$2_$name.txt
      listing="$OUT/list.json"; [ "$2" = poppy ] && listing=""
      python3 "$here/locals_scan.py" compare "$OUT/logs/${copy}_$1_$name.log" "$OUT/logs/${copy}_$2_$name.log" \
        $listing > "$report"
      result=$?
      summary=$(tail -n 1 "$report")
      if [ "$result" -eq 0 ]; then
        printf '%-18s same      %s\n' "$name" "$summary"
        grep -a '^LATENT.*locals' "$report" | sed 's/^/    /'
      elif [ "$2" = poppy ]; then
        # The simulators order same-time events differently, so the shared
        # random stream and the traffic can part; this comparison is not judged.
        printf '%-18s apart     %s\n' "$name" "$summary"
      else
        printf '%-18s DIFFER    %s\n' "$name" "$summary"
        grep -a '^DIFFER' -A2 "$report" | head -n 12 | sed 's/^/    /'
        status=1
      fi
    done
  done
done > "$OUT/probe_compare.txt"
cat "$OUT/probe_compare.txt"
grep -q '^[a-z_]* *DIFFER' "$OUT/probe_compare.txt" && status=1

# Set copy: every read probe against the values set, in each simulator
{
  for build in default nolife poppy; do
    echo
    echo "Reads against the values set: $build"
    for run in "${runs[@]}"; do
      name=${run%% *}; name=${name#+test=}
      report=$OUT/logs/consistent_${build}_$name.txt
      if python3 "$here/locals_scan.py" consistent "$OUT/logs/set_${build}_$name.log" "$OUT/list.json" > "$report"; then
        printf '%-18s same      %s\n' "$name" "$(tail -n 1 "$report")"
        grep -a '^LATENT' "$report" | head -n 6 | sed 's/^/    /'
      else
        printf '%-18s DIFFER    %s\n' "$name" "$(tail -n 1 "$report")"
        grep -a '^WRONG\|^NO ENTRY' "$report" | head -n 6 | sed 's/^/    /'
      fi
    done
  done
} > "$OUT/set_consistent.txt"
cat "$OUT/set_consistent.txt"
grep -q '^[a-z_]* *DIFFER' "$OUT/set_consistent.txt" && status=1

# A check that printed no probe has not run
total=$(cat "$OUT"/logs/after_*.log "$OUT"/logs/top_*.log "$OUT"/logs/set_*.log 2>/dev/null | grep -ac '^LOCALPROBE')
echo
echo "$(grep -c '^[^ ]' "$OUT/list.txt") timed loops that set locals, $(grep -c '^    ' "$OUT/list.txt") locals, $total probe lines"
if [ "$total" -eq 0 ]; then
  echo "CHECK FAIL: no probe printed"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "CHECK PASS"
else
  echo "CHECK FAIL"
fi
exit "$status"
