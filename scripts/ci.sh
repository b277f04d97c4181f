#!/usr/bin/env bash
# Checks of every landing: model, benches of both levels, the four-state cluster bench, slice
# placement, equivalence, early sign-off, floorplan rules of the slice and of the top's floorplan,
# the self-tests of the GDS comparison and of the bump grid sweep
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
THREADS=6
SIGNOFF_JOBS=15
mkdir -p "$LOGS"
export OMP_NUM_THREADS=$THREADS OPENBLAS_NUM_THREADS=$THREADS
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/   | /'
  fi
}

# A verdict line must be present: a run that printed none has not passed
signoff_step() {
  local log=$LOGS/$1.verdict
  shift
  signoff "$1" -j "$SIGNOFF_JOBS" "${@:2}" | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

flow() {
  make --no-print-directory NUM_CORES="$THREADS" "$@"
}

step tools flow check-tools
step model python3 model/test_model.py
# The benches of the slice and the top, with coverage and mutants, side by side on part of the
# jobs each. Each keeps its own log and verdict.
benches() {
  local names=(bench-slice bench-cluster)
  local configs=(eq_slice eq_cluster)
  local jobs=(7 8)
  local pids=()
  local status=0
  for index in 0 1; do
    SIGNOFF_JOBS=${jobs[$index]} signoff_step "${names[$index]}" run "signoff/${configs[$index]}.toml" \
      --only lock,design,bench,coverage,mutants --out "build/ci/signoff/${configs[$index]}" \
      > "$LOGS/${names[$index]}.log" 2>&1 &
    pids+=($!)
  done
  for index in 0 1; do
    if wait "${pids[$index]}"; then
      echo "${names[$index]}: $(tail -n 1 "$LOGS/${names[$index]}.verdict")"
    else
      echo "${names[$index]}: failed, see $LOGS/${names[$index]}.log"
      status=1
    fi
  done
  return $status
}

step benches benches
# The cluster bench in four states, with the assertions bound into the RTL, which the sign-off's
# own bench may not hold
step sim-bench env SIM_BENCH_JOBS="$THREADS" SIM_BENCH_DIR=build/ci/sim_bench tools/sim_bench.sh
step place-slice flow DESIGN=eq_slice check-place
step equiv-slice flow DESIGN=eq_slice equiv
step power-estimate-selftest flow DESIGN=eq_slice power-estimate-selftest
step early-slice signoff_step early-slice run signoff/eq_slice.toml --early build/eq_slice/ci/3_3_place_gp.def --out build/ci/signoff/eq_slice.early
step synth-cluster flow DESIGN=eq_cluster synth
step early-cluster signoff_step early-cluster run signoff/eq_cluster.toml --early build/eq_cluster/synth/eq_cluster.v --out build/ci/signoff/eq_cluster.early
step floorplan-rules flow DESIGN=eq_slice check-floorplan
step floorplan-selftest flow DESIGN=eq_slice check-floorplan-selftest
step floorplan-top flow DESIGN=eq_cluster check-floorplan-top-early
step floorplan-top-selftest flow DESIGN=eq_cluster check-floorplan-top-early-selftest
step gds-xor-selftest flow check-gds-xor-selftest
step grid-sweep-selftest flow grid-sweep-selftest

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
