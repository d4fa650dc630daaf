#!/bin/bash
# Clock skew and insertion delay at SS, TT and FF

set -uo pipefail
layout=${1:-}
log_dir=${CHECK_LOG_DIR:-build/checks/clock_report}
timeout_s=${CHECK_TIMEOUT_S:-1800}
mkdir -p "$log_dir"

# Check the inputs
if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "clock_report: FAIL, no layout at '$layout'"
  exit 1
fi
echo "clock_report: $layout, SPEF '${CHECK_SPEF:-}'"

# Time the three corners side by side, one thread each
for corner in SS TT FF; do
  echo "clock_report: running openroad -exit -no_init -threads 1 scripts/clock_report.tcl at $corner"
  CHECK_DEF=$layout CHECK_CORNER=$corner timeout "$timeout_s" \
    openroad -exit -no_init -threads 1 scripts/clock_report.tcl > "$log_dir/$corner.log" 2>&1 &
done
wait

# Collect the verdicts
failed=0
for corner in SS TT FF; do
  grep "^clock_report:" "$log_dir/$corner.log" | grep -v "on $layout with"
  if ! grep -q "^clock_report: $corner PASS" "$log_dir/$corner.log"; then
    grep -q "^clock_report: $corner FAIL" "$log_dir/$corner.log" \
      || { tail -5 "$log_dir/$corner.log"; echo "clock_report: $corner ended without a verdict, see $log_dir/$corner.log"; }
    failed=$((failed + 1))
  fi
done
if [ $failed -gt 0 ]; then
  echo "clock_report: FAIL, $failed of 3 corners over the targets or not timed"
  exit 1
fi
echo "clock_report: PASS, skew and port registers within the targets at SS, TT and FF"
