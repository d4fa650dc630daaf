#!/bin/bash
# Floorplan check on a die that is not 6:1
#
# Rewrites the die of a placed DEF to 650.16 x 112.32 um (5.79:1, a 6:1 core with wider north and south margins)
# and expects the floorplan check to fail on the aspect ratio.

set -euo pipefail
good=${1:-build/flow/detail_place.def}
bad_dir=${FLOW_DIR:-build/flow}/tests
bad=$bad_dir/bad_aspect.def
mkdir -p "$bad_dir"

# Widen the die's north and south margins
units=$(awk '/^UNITS DISTANCE MICRONS/ { print $4; exit }' "$good")
if [ -z "$units" ]; then
  echo "bad_aspect: FAIL, no units in $good"
  exit 1
fi
echo "bad_aspect: setting the die of $good to 650.16 x 112.32 um"
awk -v units="$units" '/^DIEAREA/ && !done { printf "DIEAREA ( 0 0 ) ( %d %d ) ;\n", int(650.16 * units + 0.5), int(112.32 * units + 0.5); done = 1; next } { print }' \
  "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "bad_aspect: FAIL, no die area found in $good"
  exit 1
fi

# Expect the check to refuse it
if CHECK_DEF=$bad openroad -exit -no_init scripts/check_floorplan.tcl > "$bad_dir/bad_aspect.log" 2>&1; then
  echo "bad_aspect: FAIL, the check passed a 5.79:1 die"
  exit 1
fi
grep "FAIL aspect" "$bad_dir/bad_aspect.log"
echo "bad_aspect: PASS, the check refused the 5.79:1 die"
