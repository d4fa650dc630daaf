#!/bin/bash
# Flow gate on a report with negative setup slack
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/flow_gate
rm -rf "$work"
mkdir -p "$work"

# Write reports with a setup miss and no pending row
echo "worst slack max -12.5" > "$work/detail_route_wns.rpt"
echo "worst slack min 4.0" > "$work/detail_route_whs.rpt"
: > "$work/detail_route_drc.rpt"
: > "$work/pending"

echo "flow gate test: expecting a failure on -12.5 ps"
if python3 "$root/scripts/flow_gate.py" "$work" "$work/pending"; then
  echo "flow gate test: FAIL, the gate passed a negative slack"
  exit 1
fi
echo "flow gate test: PASS"
