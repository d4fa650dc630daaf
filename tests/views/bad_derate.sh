#!/bin/bash
# Readback of an SDC that derates every cell by more than 2

set -uo pipefail
design=${DESIGN:-pgu}
view_dir=${VIEW_DIR:-build/views}
work_dir=${view_dir}_work/bad_derate
mkdir -p "$work_dir"

# Copy the functional SDC of SS with the late cell derate raised to 2.5
# The timer warns about it as it does about the SRAM's check scales, which the readback passes on their own lines only.
if [ ! -s "$view_dir/${design}_func_SS.sdc" ]; then
  echo "bad_derate: FAIL, no $view_dir/${design}_func_SS.sdc to copy"
  exit 1
fi
sed 's/^set_timing_derate -late 1.05 -cell_delay$/set_timing_derate -late 2.5 -cell_delay/' \
  "$view_dir/${design}_func_SS.sdc" > "$work_dir/${design}_func_SS.sdc"
if cmp -s "$view_dir/${design}_func_SS.sdc" "$work_dir/${design}_func_SS.sdc"; then
  echo "bad_derate: FAIL, no late cell derate of 1.05 in $view_dir/${design}_func_SS.sdc to change"
  exit 1
fi
echo "bad_derate: reading $work_dir/${design}_func_SS.sdc, which derates every cell late by 2.5"

# Expect the readback to fail on that line's warning
VIEW_DIR=$view_dir scripts/view_readback.sh "$work_dir/${design}_func_SS.sdc" SS "$work_dir/readback.log"
status=$?
if [ $status -eq 0 ]; then
  echo "bad_derate: FAIL, the readback passed a derate of 2.5 on every cell"
  exit 1
fi
line=$(grep -n '^set_timing_derate -late 2.5 -cell_delay$' "$work_dir/${design}_func_SS.sdc" | cut -d: -f1)
if ! grep -q "line $line, derating factor greater than 2.0" "$work_dir/readback.log"; then
  echo "bad_derate: FAIL, the readback failed, but not on line $line, see $work_dir/readback.log"
  exit 1
fi
echo "bad_derate: PASS, the readback refused the derate on line $line and passed the SRAM's own"
