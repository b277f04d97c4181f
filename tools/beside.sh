#!/usr/bin/env bash
# A mutant beside the unmutated cluster in Poppy, four states, every output compared in every cycle
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

expect=same
if [ "${1:-}" = "--expect-difference" ]; then
  expect=difference
  shift
fi
[ $# -ge 1 ] || { echo "usage: tools/beside.sh [--expect-difference] MUTATION.toml [RUN ...]"; exit 1; }
mutation=$1
shift
[ -f "$mutation" ] || { echo "beside: no mutation file $mutation"; exit 1; }

work=${BESIDE_DIR:-$root/build/beside}/$(basename "$mutation" .toml)
jobs=${BESIDE_JOBS:-4}
limit=${BESIDE_TIMEOUT:-3600}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

command -v poppy > /dev/null || { echo "beside: poppy not found"; exit 1; }
[ -f "$kit_cells" ] || { echo "beside: kit cell models not found: $kit_cells"; exit 1; }

# renamed copies, wrapper and file lists
rm -rf "$work"
mkdir -p "$work"
python3 tests/beside/beside.py "$mutation" "$work" || { echo "beside: cannot build the side-by-side design"; exit 1; }
cat "$work/mutation.diff"
read -r bench_top period < "$work/top.txt"

if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$work/list.txt"
else
  {
    cat "$work/runs.txt"
    echo "probe +stride=1"
    echo "probe +stride=64 +edge=8 +spacing=997"
  } > "$work/list.txt"
fi

run_one() {
  local run=$1
  local name log files top plusargs status summary verdict
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log=$work/$name.log
  if [ "${run%% *}" = "probe" ]; then
    files=$work/probe.f
    top=eq_beside_probe
    plusargs=${run#probe}
  else
    files=$work/bench.f
    top=$bench_top
    plusargs=$run
  fi
  # shellcheck disable=SC2086
  timeout "$limit" poppy sim -f "$files" -v "$kit_cells" --top "$top" --timescale 1ns/1ps --threads 1 \
    --build-threads 1 $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?

  # the comparison, and the bench's own verdict on the stimulus
  summary=$(grep -E '^BESIDE (SAME|DIFFERENT)' "$log" | tail -n 1)
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    verdict="ERROR bench did not pass (exit $status)"
  elif [ -z "$summary" ]; then
    verdict="ERROR no comparison (exit $status)"
  elif [[ $summary == "BESIDE SAME"* ]]; then
    [ "$status" -eq 0 ] && verdict="SAME ${summary#BESIDE SAME }" || verdict="ERROR exit $status"
  else
    verdict="DIFFERENT ${summary#BESIDE DIFFERENT }"
  fi
  {
    printf '%-44s %s  (%s)\n' "$name" "$verdict" "$log"
    grep '^BESIDE WATCH' "$log" | sed 's/^BESIDE WATCH /    watched: /'
  } | cat
}
export -f run_one
export work bench_top period kit_cells limit

tr '\n' '\0' < "$work/list.txt" | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} | tee "$work/verdicts.txt"

total=$(grep -c . "$work/list.txt")
if [ "$expect" = same ]; then
  passed=$(grep -c ' SAME ' "$work/verdicts.txt")
else
  passed=$(grep -c ' DIFFERENT ' "$work/verdicts.txt")
fi
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
