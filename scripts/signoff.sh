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

# The spare stage's own frozen check (only spares and their ties added to the routed database), in
# a configuration of its own, since the level's main configuration holds the drop-in check
spare_stage() {
  local out
  out=$(signoff run "signoff/$1_spare_stage.toml" --only frozen --out "build/signoff/$1_spare_stage" -j "$THREADS" -v)
  local status=$?
  echo "$out"
  [ $status -eq 0 ] && echo "$out" | tail -n 1 | grep -q '^SIGNOFF PARTIAL' && echo "$out" | grep -q '^PASS  frozen'
}

# Each level ends with its spare stage, whose database the sign-off and the checks read
CHECKS=(CHECK_SLICE_NAME=eq_slice_spares CHECK_TOP_NAME=eq_cluster_spares CHECK_TOP_CONFIG=signoff/eq_cluster_spares.toml
  CHECK_SLICE_ABSTRACT=build/eq_slice/spare_abstract)

step slice-layout flow DESIGN=eq_slice synth place cts route final views gds spare spare-gds spare-views
step slice-signoff verdict signoff/eq_slice_spares.toml slice-signoff
step slice-spare-stage spare_stage eq_slice
step cluster-layout flow DESIGN=eq_cluster synth place cts route final gds eco eco-gds spare spare-gds
step release50 flow check-release50 check-release50-selftest
step cluster-signoff verdict signoff/eq_cluster_spares.toml cluster-signoff
step cluster-spare-stage spare_stage eq_cluster
step own-checks flow -k "${CHECKS[@]}" check-flat check-scan check-xprop check-targets check-buses power-breakdown \
  spare-report check-floorplan-final port-windows check-bump-sources
step own-selftests flow -k "${CHECKS[@]}" check-selftests check-floorplan-selftest check-floorplan-top-selftest check-bump-sources-selftest spare-report-selftest \
  port-windows-selftest

# The RTL against the last release's, register by register, and the proof's negative test
step rtl-release flow check-rtl-release check-rtl-release-selftest

echo "verdicts:"
grep -h '^SIGNOFF' "$LOGS"/slice-signoff.log "$LOGS"/cluster-signoff.log
if [ ${#failures[@]} -ne 0 ]; then
  echo "make signoff: not signed off; failed or open: ${failures[*]}"
  exit 1
fi
echo "make signoff: every level SIGNOFF PASS and every own check passed"
