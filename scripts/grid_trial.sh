#!/usr/bin/env bash
# Drop of a trial power grid of the top, before placement: floorplan with the trial's PDN script,
# its DEF, and the drop with the slices at their own run's power (flow/eq_cluster/ir_breakdown.py).
# usage: scripts/grid_trial.sh NAME PDN_TCL [--quick]   (results in build/grid_trials/NAME)
set -euo pipefail
cd "$(dirname "$0")/.."
name=$1
pdn=$(realpath "$2")
shift 2
trial=build/grid_trials/$name
rm -rf "$trial"
mkdir -p "$trial/build"
cp -r build/eq_cluster/stamps "$trial/build/stamps"
cp -r build/eq_cluster/synth "$trial/build/synth"
make DESIGN=eq_cluster BUILD="$PWD/$trial/build" PDN_TCL="$pdn" NUM_CORES=2 floorplan > "$trial/floorplan.log" 2>&1
make DESIGN=eq_cluster BUILD="$PWD/$trial/build" PDN_TCL="$pdn" NUM_CORES=2 export-stage STAGE=2_floorplan \
  > "$trial/export.log" 2>&1
python3 flow/eq_cluster/ir_breakdown.py --out "$trial/ir" --def "$trial/build/export/2_floorplan.def" \
  --pdn "$pdn" "$@" | tee "$trial/ir.txt"
