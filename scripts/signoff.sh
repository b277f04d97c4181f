#!/usr/bin/env bash
# make signoff: both levels from RTL to GDS, the sign-off command on each, then the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_logs
THREADS=${THREADS:-8}
mkdir -p "$LOGS"
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    echo "   pass ($((SECONDS - start)) s)"
  else
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log" | sed 's/^/   | /'
  fi
}

# The verdict is the last line; only SIGNOFF PASS is signed off, OPEN leaves listed items open
verdict() {
  signoff run "$1" -j "$THREADS" --record
  local status=$?
  tail -n 1 "$LOGS/$2.log" | grep -q '^SIGNOFF PASS' && return 0
  return $((status == 0 ? 3 : status))
}

flow() {
  make --no-print-directory NUM_CORES="$THREADS" "$@"
}

step slice-layout flow DESIGN=eq_slice synth place cts route final views gds
step slice-signoff verdict signoff/eq_slice.toml slice-signoff
step cluster-layout flow DESIGN=eq_cluster synth place cts route final gds eco eco-gds
step cluster-signoff verdict signoff/eq_cluster.toml cluster-signoff
step own-checks flow -k check-flat check-scan check-xprop check-targets check-buses power-breakdown
step own-selftests flow -k check-selftests check-floorplan-selftest

echo "verdicts:"
grep -h '^SIGNOFF' "$LOGS"/slice-signoff.log "$LOGS"/cluster-signoff.log
if [ ${#failures[@]} -ne 0 ]; then
  echo "make signoff: not signed off; failed or open: ${failures[*]}"
  exit 1
fi
echo "make signoff: every level SIGNOFF PASS and every own check passed"
