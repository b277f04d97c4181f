#!/usr/bin/env bash
# Cluster testbench in Poppy, four states: every run of design.json (or $DESIGN_JSON) plus
# +test=xcheck, with the assertions that the benches bind into the RTL
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

# logs, runs at a time, bind files; arguments, where given, replace the list of runs
work=${SIM_BENCH_DIR:-$root/build/sim_bench}
jobs=${SIM_BENCH_JOBS:-2}
export SIM_BENCH_BINDS=${SIM_BENCH_BINDS-tb/eq_slice_assertions.sv}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

command -v poppy > /dev/null || { echo "sim_bench: poppy not found"; exit 1; }
[ -f "$kit_cells" ] || { echo "sim_bench: kit cell models not found: $kit_cells"; exit 1; }
mkdir -p "$work"

# sources, top, period and runs from design.json
python3 - "$work" "$@" <<'EOF' || { echo "sim_bench: cannot read design.json or a bind file"; exit 1; }
import json
import os
import sys

work = sys.argv[1]
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
bench = design["bench"]
models = [path for path in ("sim/fakeram7_128x64.sv",) if os.path.exists(path)]
# The sign-off's design check refuses binds in design.json's bench, so they are added here.
binds = os.environ["SIM_BENCH_BINDS"].split()
for path in binds:
    if not os.path.exists(path):
        sys.exit(f"sim_bench: bind file not found: {path}")
with open(os.path.join(work, "files.f"), "w") as out:
    for path in design["files"] + models + bench["files"] + binds:
        out.write(path + "\n")
runs = sys.argv[2:] or bench["plusargs"] + [run for run in ["+test=xcheck"] if run not in bench["plusargs"]]
with open(os.path.join(work, "runs.txt"), "w") as out:
    for run in runs:
        out.write(run + "\n")
with open(os.path.join(work, "top.txt"), "w") as out:
    out.write(f'{bench["top"]} {design["clocks"][0]["period_ns"]}\n')
EOF
read -r top period < "$work/top.txt"

run_one() {
  local plusargs=$1
  local name log start status verdict
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log=$work/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" -v "$kit_cells" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 1 \
    $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  verdict=FAIL
  if [ "$status" -eq 0 ] && ! grep -q "BENCH FAIL" "$log" \
     && [ "$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=PASS
  fi
  printf '%-24s %s  %6.1f s  (exit %d, %s)\n' "$name" "$verdict" \
    "$(awk -v from="$start" -v to="$(date +%s.%N)" 'BEGIN { print to - from }')" "$status" "$log"
  if [ "$verdict" = FAIL ]; then
    grep -m 1 -E 'ERROR|BENCH FAIL' "$log" | sed 's/^/    /'
  fi
}
export -f run_one
export work top period kit_cells

tr '\n' '\0' < "$work/runs.txt" | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} | tee "$work/verdicts.txt"

[ -s "$work/runs.txt" ] || { echo "sim_bench: no runs"; exit 1; }
passed=$(grep -cE '^[^ ]+ +PASS ' "$work/verdicts.txt")
failed=$(grep -cE '^[^ ]+ +FAIL ' "$work/verdicts.txt")
total=$(wc -l < "$work/runs.txt")
if [ $((passed + failed)) -ne "$total" ]; then
  echo "sim_bench: $((total - passed - failed)) runs gave no verdict"
  failed=$((total - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
