#!/usr/bin/env bash
# =============================================================================
# bench_periods.sh    Testbench runs over clock periods and seeds
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${PERIODS_BUILD:-$root/build/bench_periods}
trc_periods=${TRC_PERIODS:-0.9 0.909 1.0 1.1}
noc_periods=${NOC_PERIODS:-1.0 1.136 1.25 2.5}
seeds=${SEEDS:-1 2 3}
parallel=${JOBS:-4}
only=${RUNS:-}
run_limit_s=${RUN_LIMIT_S:-300}
logs=$build/logs
mkdir -p "$build"
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)

# -----------------------------------------------------------------------------
# Period pairs
# -----------------------------------------------------------------------------

# The grid of clk_trc against clk_noc periods, in ns, and then the pair of
# each speed grade that the grid leaves out
pairs=()
for trc in $trc_periods; do
  for noc in $noc_periods; do
    pairs+=("$trc/$noc")
  done
done
for pair in 1.0/1.25 0.909/1.136; do
  echo " ${pairs[*]} " | grep -qF " $pair " || pairs+=("$pair")
done
for pair in "${pairs[@]}"; do
  echo "$pair" | grep -Eq '^[0-9]+(\.[0-9]+)?/[0-9]+(\.[0-9]+)?$' \
    || { echo "bench_periods: period pair $pair is not two numbers in ns" >&2; exit 1; }
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

BENCH_BUILD=$build scripts/run_bench.sh build
binary=$build/verilator/Vscafell_tce_tb
[ -x "$binary" ] || { echo "bench_periods: no testbench binary in $build" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run that sets its own clock periods gets the sweep's instead, since
# $value$plusargs would take the run's own, which come first.
mapfile -t runs < <(scripts/run_bench.sh runs)
jobs_file=$build/jobs.txt
: > "$jobs_file"
for run in "${runs[@]}"; do
  run=$(echo "$run" | sed -E 's/ *\+(noc_)?period_ns=[^ ]*//g')
  name=${run%% *}
  name=${name#+test=}
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    continue
  fi
  for pair in "${pairs[@]}"; do
    for seed in $seeds; do
      printf '%s\t%s\t%s\t%s\t%s\n' "$name" "${pair%/*}" "${pair#*/}" "$seed" "$run" >> "$jobs_file"
    done
  done
done
[ -s "$jobs_file" ] || { echo "bench_periods: no run selected" >&2; exit 1; }
echo "bench_periods: $(cut -f 1 "$jobs_file" | sort -u | wc -l) runs at ${#pairs[@]} period pairs" \
  "(${pairs[*]}) and seeds $seeds, $(wc -l < "$jobs_file") simulations"

one_run() {
  local name=$1 trc=$2 noc=$3 seed=$4 run=$5
  local log=$logs/$name.trc$trc.noc$noc.seed$seed.log
  local verdict result
  # shellcheck disable=SC2086
  timeout "$run_limit_s" "$binary" $run "+seed=$seed" "+noc_period_ns=$noc" "+period_ns=$trc" \
    > "$log" 2>&1 || true
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$trc" "$noc" "$seed" "$result"
}

results=$build/results.txt
: > "$results"
while IFS=$'\t' read -r name trc noc seed run; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
  one_run "$name" "$trc" "$noc" "$seed" "$run" >> "$results" &
done < "$jobs_file"
wait

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# One row per run, one column per pair of periods (clk_trc/clk_noc, in ns),
# each cell the seeds that passed out of those tried
echo "bench_periods: build and simulations took $(( $(date +%s) - started )) s"
python3 - "$results" "$jobs_file" "${pairs[*]}" "$logs" <<'EOF'
import sys

results_file, jobs_file, pair_text, logs = sys.argv[1:]
pairs = [tuple(pair.split("/")) for pair in pair_text.split()]
names = []
planned = {}
for line in open(jobs_file):
    name, trc, noc, seed, _ = line.rstrip("\n").split("\t", 4)
    if name not in names:
        names.append(name)
    planned[(name, trc, noc, seed)] = "FAIL"
for line in open(results_file):
    name, trc, noc, seed, result = line.rstrip("\n").split("\t")
    planned[(name, trc, noc, seed)] = result

width = max(len(n) for n in names) + 2
column = max(len(t) + len(n) + 1 for t, n in pairs) + 2
print("bench_periods: seeds passed per run and period pair (clk_trc/clk_noc ns)")
print(" " * width + "".join(f"{t + '/' + n:>{column}}" for t, n in pairs))
for name in names:
    cells = []
    for trc, noc in pairs:
        keys = [k for k in planned if k[0] == name and k[1] == trc and k[2] == noc]
        passed = sum(planned[k] == "pass" for k in keys)
        mark = "" if passed == len(keys) else " *"
        cells.append(f"{passed}/{len(keys)}{mark}")
    print(f"{name:<{width}}" + "".join(f"{c:>{column}}" for c in cells))

failures = sorted(k for k, v in planned.items() if v != "pass")
for name, trc, noc, seed in failures:
    log = f"{logs}/{name}.trc{trc}.noc{noc}.seed{seed}.log"
    first = ""
    try:
        for text in open(log, errors="replace"):
            if "BENCH FAIL" in text:
                first = text.strip()
                break
    except OSError:
        first = "no log"
    print(f"FAIL {name} trc {trc} noc {noc} seed {seed}: {first or 'no verdict'}")
total = len(planned)
print(f"{total - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
EOF
