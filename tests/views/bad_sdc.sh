#!/bin/bash
# Readback of an SDC that names a missing port

set -uo pipefail
design=${DESIGN:-pgu}
view_dir=${VIEW_DIR:-build/views}
work_dir=${view_dir}_work/bad_sdc
mkdir -p "$work_dir"

# Copy the functional SDC of SS with one port that the block does not have
if [ ! -s "$view_dir/${design}_func_SS.sdc" ]; then
  echo "bad_sdc: FAIL, no $view_dir/${design}_func_SS.sdc to copy"
  exit 1
fi
cp "$view_dir/${design}_func_SS.sdc" "$work_dir/${design}_func_SS.sdc"
echo 'set_input_delay -clock core_clk -max 600 [get_ports ingress_tkeep]' >> "$work_dir/${design}_func_SS.sdc"
echo "bad_sdc: reading $work_dir/${design}_func_SS.sdc, which names the missing port ingress_tkeep"

# Expect the readback to fail on it
VIEW_DIR=$view_dir scripts/view_readback.sh "$work_dir/${design}_func_SS.sdc" SS "$work_dir/readback.log"
status=$?
if [ $status -eq 0 ]; then
  echo "bad_sdc: FAIL, the readback passed an SDC with a missing port"
  exit 1
fi
if ! grep -q "ingress_tkeep" "$work_dir/readback.log"; then
  echo "bad_sdc: FAIL, the readback failed without naming ingress_tkeep, see $work_dir/readback.log"
  exit 1
fi
echo "bad_sdc: PASS, the readback refused the bad copy"
