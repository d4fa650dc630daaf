#!/bin/bash
# Path group report on bad copies of the functional SDC

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_route.def}
bad_dir=${FAULT_DIR:-build/checks/faults}
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "path_group_fault: FAIL, no layout at $good"; exit 1; }

# Run the report on one bad SDC and expect a failure whose line matches a pattern
expect_failure() {
  local name=$1 sdc=$2 pattern=$3
  local log=$bad_dir/path_group_$name.log
  echo "path_group_fault: $name, openroad scripts/path_group_report.tcl with $sdc"
  if CHECK_DEF=$good CHECK_SDC=$sdc CHECK_LOG_DIR=$bad_dir timeout 1200 openroad -exit -no_init -threads "${CHECK_THREADS:-4}" \
      scripts/path_group_report.tcl > "$log" 2>&1; then
    grep "^path_group_report:" "$log"
    echo "path_group_fault: FAIL, $name: the report passed"
    return 1
  fi
  grep "^path_group_report:" "$log" | grep -v " on $good with "
  if ! grep -q "^path_group_report: FAIL, .*$pattern" "$log"; then
    echo "path_group_fault: FAIL, $name: the report did not fail on '$pattern'"
    return 1
  fi
  echo "path_group_fault: PASS, $name: the report refused the SDC"
}
failed=0

# Drop the group from a copy of the functional SDC
no_group=$bad_dir/no_group.sdc
echo "path_group_fault: removing group_path enable_broadcast from constraints/pgu_func.sdc"
grep -v "^group_path -name enable_broadcast" constraints/pgu_func.sdc > "$no_group"
if cmp -s constraints/pgu_func.sdc "$no_group"; then
  echo "path_group_fault: FAIL, no group_path line in constraints/pgu_func.sdc"
  exit 1
fi
expect_failure no_group "$no_group" "defines no path group enable_broadcast" || failed=$((failed + 1))

# Select the clock-gate enables by the lane and unit wrappers' instance name alone
# That pattern misses the scan unit's gate, whose wrapper is u_centre_clock_gate.
wrapper_only=$bad_dir/wrapper_only.sdc
echo "path_group_fault: selecting clock-gate enables by *.u_clock_gate.u_cell/ENA"
sed 's|{\*\.u_cell/ENA}|{*.u_clock_gate.u_cell/ENA}|' constraints/pgu_func.sdc > "$wrapper_only"
if cmp -s constraints/pgu_func.sdc "$wrapper_only"; then
  echo "path_group_fault: FAIL, no clock-gate enable pattern {*.u_cell/ENA} in constraints/pgu_func.sdc"
  exit 1
fi
expect_failure wrapper_only "$wrapper_only" "clock-gate enables outside enable_broadcast: 1 (u_centre_clock_gate.u_cell/ENA)" \
  || failed=$((failed + 1))

if [ $failed -gt 0 ]; then
  echo "path_group_fault: FAIL, $failed of 2 bad SDCs passed or failed for another reason"
  exit 1
fi
echo "path_group_fault: PASS, the report refused both bad SDCs"
