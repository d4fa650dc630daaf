#!/bin/bash
# Unit sizes on bad inputs
#
# Expects the unit classifier to fail on a missing netlist and on a netlist with a register
# whose name is in no unit.

set -uo pipefail
good=${1:-build/flow/synth.v}
work=${FLOW_DIR:-build/flow}/tests
mkdir -p "$work"

# Refuse a missing file
echo "unit_sizes test: expecting a failure on a missing netlist"
if python3 scripts/unit_sizes.py "$work/missing.v" > "$work/unit_sizes_missing.log" 2>&1; then
  echo "unit_sizes test: FAIL, the script passed a missing netlist"
  exit 1
fi
grep "missing" "$work/unit_sizes_missing.log"

# Move one control register out of every unit
bad=$work/unit_sizes_stray.v
echo "unit_sizes test: renaming u_control.run_lane[0] in $good to u_spare.run_lane[0]"
sed 's/\\u_control\.run_lane\[0\]\$_DFF_P_ /\\u_spare.run_lane[0]$_DFF_P_ /' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "unit_sizes test: FAIL, no u_control.run_lane[0] register in $good"
  exit 1
fi

# Expect the stray register in the other row and a failure
echo "unit_sizes test: expecting a failure on the stray register"
if python3 scripts/unit_sizes.py "$bad" > "$work/unit_sizes_stray.log" 2>&1; then
  echo "unit_sizes test: FAIL, the script passed a register outside the units"
  exit 1
fi
grep "^other\|match no unit" "$work/unit_sizes_stray.log"
grep -q "^other  *1  *1 " "$work/unit_sizes_stray.log" || { echo "unit_sizes test: FAIL, the other row does not hold the one register"; exit 1; }
echo "unit_sizes test: PASS"
