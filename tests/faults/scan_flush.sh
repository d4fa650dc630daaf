#!/bin/bash
# Scan shift on a cut chain

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_route.def}
bad_dir=build/checks/faults
bad=$bad_dir/scan_flush.def
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "scan_flush_fault: FAIL, no layout at $good"; exit 1; }

# Cut chain 3 in the middle
echo "scan_flush_fault: cutting chain 3 of $good"
if ! GOOD_DEF=$good BAD_DEF=$bad openroad -exit -no_init tests/faults/scan_flush.tcl > "$bad_dir/scan_flush_def.log" 2>&1; then
  tail -3 "$bad_dir/scan_flush_def.log"
  echo "scan_flush_fault: FAIL, no bad layout written"
  exit 1
fi
grep "^scan_flush_fault:" "$bad_dir/scan_flush_def.log"

# Expect the shift to fail on chain 3 alone
if SCAN_DIR=$bad_dir/scan_flush scripts/scan_flush.sh "$bad" > "$bad_dir/scan_flush.log" 2>&1; then
  cat "$bad_dir/scan_flush.log"
  echo "scan_flush_fault: FAIL, the shift passed a cut chain"
  exit 1
fi
cat "$bad_dir/scan_flush.log"
grep -q "^scan_flush_tb: chain 3 FAIL" "$bad_dir/scan_flush.log" \
  || { echo "scan_flush_fault: FAIL, the simulation did not see the cut"; exit 1; }
[ "$(grep -c '^scan_flush_tb: chain [0-9] FAIL' "$bad_dir/scan_flush.log")" -eq 1 ] \
  || { echo "scan_flush_fault: FAIL, chains other than 3 failed too"; exit 1; }
echo "scan_flush_fault: PASS, the shift refused the cut chain"
