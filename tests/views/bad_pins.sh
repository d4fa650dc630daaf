#!/bin/bash
# Abstract check on a pin moved off the plan

set -uo pipefail
design=${DESIGN:-pgu}
layout=${1:-${FLOW_DIR:-build/flow}/eco_route.def}
view_dir=${VIEW_DIR:-build/views}
work_dir=${view_dir}_work/bad_pins
mkdir -p "$work_dir"

# Move ingress_tdata[0] 0.048 um north in a copy of the abstract
if [ ! -s "$view_dir/$design.lef" ]; then
  echo "bad_pins: FAIL, no $view_dir/$design.lef to copy"
  exit 1
fi
awk '
  $1 == "PIN" { moving = ($2 == "ingress_tdata[0]") }
  moving && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048); $0 = "        " $0; moved++; moving = 0 }
  { print }
  END { if (moved != 1) exit 1 }
' "$view_dir/$design.lef" > "$work_dir/$design.lef" || { echo "bad_pins: FAIL, no ingress_tdata[0] in $view_dir/$design.lef"; exit 1; }
echo "bad_pins: checking $work_dir/$design.lef, with ingress_tdata[0] moved 0.048 um north"

# Expect the check to refuse it
VIEW_DEF=$layout VIEW_LEF=$work_dir/$design.lef openroad -exit -no_init -threads 1 scripts/check_views.tcl > "$work_dir/check_views.log" 2>&1
status=$?
grep "^check_views" "$work_dir/check_views.log"
if [ $status -eq 0 ]; then
  echo "bad_pins: FAIL, the check passed a pin off the plan"
  exit 1
fi
if ! grep -q "^check_views:   ingress_tdata\[0\] " "$work_dir/check_views.log"; then
  echo "bad_pins: FAIL, the check failed without naming ingress_tdata[0], see $work_dir/check_views.log"
  exit 1
fi
echo "bad_pins: PASS, the check refused the moved pin"
