#!/bin/bash
# SRAM scale check on an SDC with an optimistic factor

set -uo pipefail
work_dir=${SRAM_SCALE_DIR:-build/checks/sram_scale}
bad=$work_dir/pgu_func.sdc
mkdir -p "$work_dir"

# Lower the SS late delay scale to the old 10%
echo "bad_table: setting the SS late scale to 1.10 in a copy of constraints/pgu_func.sdc"
sed -E 's/^(  SS  \{[0-9.]+ )[0-9.]+/\11.10/' constraints/pgu_func.sdc > "$bad"
if cmp -s constraints/pgu_func.sdc "$bad"; then
  echo "bad_table: FAIL, no SS row in constraints/pgu_func.sdc to change"
  exit 1
fi
grep "^  SS " "$bad"

# Expect the check to fail on that row
if python3 scripts/sram_scale.py --check "$bad" > "$work_dir/bad_table.log" 2>&1; then
  grep "^sram_scale: .*\(row\|PASS\)" "$work_dir/bad_table.log"
  echo "bad_table: FAIL, the check passed an optimistic SS row"
  exit 1
fi
grep "^sram_scale: .*\(row SS\|FAIL\)" "$work_dir/bad_table.log"
if ! grep -q "row SS is" "$work_dir/bad_table.log"; then
  echo "bad_table: FAIL, the check failed, but not on the SS row, see $work_dir/bad_table.log"
  exit 1
fi
echo "bad_table: the check refused the optimistic SS late scale"

# Lower the SS hold check to 10%, the factor of a row that derives only setup at SS
echo "bad_table: setting the SS hold scale to 1.10 in a copy of constraints/pgu_func.sdc"
sed -E 's/^(  SS  \{[0-9.]+ [0-9.]+ [0-9.]+ )[0-9.]+/\11.10/' constraints/pgu_func.sdc > "$bad"
grep "^  SS " "$bad"
if python3 scripts/sram_scale.py --check "$bad" > "$work_dir/bad_hold.log" 2>&1; then
  echo "bad_table: FAIL, the check passed an optimistic SS hold scale"
  exit 1
fi
grep "^sram_scale: .*\(row SS\|FAIL\)" "$work_dir/bad_hold.log"
if ! grep -q "row SS is" "$work_dir/bad_hold.log"; then
  echo "bad_table: FAIL, the check failed, but not on the SS row, see $work_dir/bad_hold.log"
  exit 1
fi
echo "bad_table: PASS, the check refused both optimistic SS rows"
