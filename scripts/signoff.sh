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

# Each level ends with its spare stage, whose database the sign-off and the checks read
CHECKS=(CHECK_SLICE_NAME=eq_slice_spares CHECK_TOP_NAME=eq_cluster_spares CHECK_TOP_CONFIG=signoff/eq_cluster_spares.toml
  CHECK_SLICE_ABSTRACT=build/eq_slice/spare_abstract)

step slice-layout flow DESIGN=eq_slice synth place cts route final views gds spare spare-gds spare-views
step slice-signoff verdict signoff/eq_slice_spares.toml slice-signoff
step cluster-layout flow DESIGN=eq_cluster synth place cts route final gds eco eco-gds spare spare-gds
step cluster-signoff verdict signoff/eq_cluster_spares.toml cluster-signoff
step own-checks flow -k "${CHECKS[@]}" check-flat check-scan check-xprop check-targets check-buses power-breakdown \
  spare-report check-floorplan-final
step own-selftests flow -k "${CHECKS[@]}" check-selftests check-floorplan-selftest spare-report-selftest

# Release 3.1: ECO 2 on the top's spare database, its sign-off, the own checks on the ECO'd top
# beside the unchanged slice, and the slice held to release 3.0
ECO2_CHECKS=(CHECK_DIR=build/checks_eco2 CHECK_SLICE_NAME=eq_slice_spares CHECK_SLICE_ABSTRACT=build/eq_slice/spare_abstract
  CHECK_TOP_NAME=eq_cluster_eco2 CHECK_TOP_CONFIG=signoff/eq_cluster_eco2.toml
  CHECK_TOP_LAYOUT=build/eq_cluster_eco2/final/eq_cluster.def CHECK_TOP_SYNTH=build/eq_cluster_eco2/synth/eq_cluster.v
  CHECK_DESIGN_JSON=build/eq_cluster_eco2/src/design.json CHECK_PACKAGE=build/eq_cluster_eco2/src/rtl/eq_pkg.sv
  SPARE_USED_eq_cluster=eco/eco2_delta.tsv SPARE_TOP_DEF=build/eq_cluster_eco2/final/eq_cluster.def
  SPARE_DIR=build/checks_eco2/spares RULES_FINAL=build/eco2_levels)
# the floorplan rules read each level's final DEF from one folder: the slice's and the ECO's top
mkdir -p build/eco2_levels && ln -sfn ../eq_slice build/eco2_levels/eq_slice && ln -sfn ../eq_cluster_eco2 build/eco2_levels/eq_cluster
step eco2-layout flow eco2-source eco2-synth eco2
step eco2-signoff verdict signoff/eq_cluster_eco2.toml eco2-signoff
step eco2-checks flow -k "${ECO2_CHECKS[@]}" check-flat check-scan check-xprop check-targets check-buses power-breakdown \
  spare-report check-floorplan-final
step eco2-selftests flow -k "${ECO2_CHECKS[@]}" check-spare-used-selftest spare-report-used-selftest eco2-wiring-selftest
step slice-unchanged flow check-slice-unchanged check-slice-unchanged-selftest

echo "verdicts:"
grep -h '^SIGNOFF' "$LOGS"/slice-signoff.log "$LOGS"/cluster-signoff.log "$LOGS"/eco2-signoff.log
if [ ${#failures[@]} -ne 0 ]; then
  echo "make signoff: not signed off; failed or open: ${failures[*]}"
  exit 1
fi
echo "make signoff: every level SIGNOFF PASS and every own check passed"
