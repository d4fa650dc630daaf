#!/bin/bash
# Floorplan check on a turned SRAM
#
# Turns the first mirrored SRAM (FN in DEF) of a placed DEF to R0 (N), so that its pins face away from its lane,
# and expects the floorplan check to fail on orientation.

set -euo pipefail
good=${1:-build/flow/detail_place.def}
bad_dir=${FLOW_DIR:-build/flow}/tests
bad=$bad_dir/bad_orientation.def
mkdir -p "$bad_dir"

# Turn one west-column SRAM
echo "bad_orientation: turning the first MY SRAM of $good to R0"
awk -v sram="${SRAM_MACRO:-fakeram7_64x256}" '!done && index($0, sram) && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "bad_orientation: FAIL, no mirrored SRAM found in $good"
  exit 1
fi

# Expect the check to refuse it
if CHECK_DEF=$bad openroad -exit -no_init scripts/check_floorplan.tcl > "$bad_dir/bad_orientation.log" 2>&1; then
  echo "bad_orientation: FAIL, the check passed a turned SRAM"
  exit 1
fi
grep "FAIL orientation" "$bad_dir/bad_orientation.log"
echo "bad_orientation: PASS, the check refused the turned SRAM"
