#!/bin/bash
# Clock report on a port register clocked from the far end

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_route.def}
bad_dir=build/checks/faults
bad=$bad_dir/clock_report.def
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "clock_report_fault: FAIL, no layout at $good"; exit 1; }

# Move the clock buffer of the ingress_tready register across the strip
echo "clock_report_fault: moving one leaf clock buffer of $good"
if ! GOOD_DEF=$good BAD_DEF=$bad openroad -exit -no_init tests/faults/clock_report.tcl > "$bad_dir/clock_report_def.log" 2>&1; then
  tail -3 "$bad_dir/clock_report_def.log"
  echo "clock_report_fault: FAIL, no bad layout written"
  exit 1
fi
grep "^clock_report_fault:" "$bad_dir/clock_report_def.log"

# Expect the report to fail on the port registers, with parasitics estimated from the moved cell
if CHECK_SPEF= CHECK_LOG_DIR=$bad_dir/clock_report scripts/clock_report.sh "$bad" > "$bad_dir/clock_report.log" 2>&1; then
  grep "^clock_report:" "$bad_dir/clock_report.log"
  echo "clock_report_fault: FAIL, the report passed a port register far from the mean"
  exit 1
fi
grep "^clock_report:" "$bad_dir/clock_report.log"
grep -q "port registers more than" "$bad_dir/clock_report.log" \
  || { echo "clock_report_fault: FAIL, the report failed for another reason"; exit 1; }
echo "clock_report_fault: PASS, the report refused the moved clock buffer"
