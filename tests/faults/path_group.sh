#!/bin/bash
# Path group report on an SDC without the group

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_route.def}
bad_dir=build/checks/faults
bad_sdc=$bad_dir/no_group.sdc
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "path_group_fault: FAIL, no layout at $good"; exit 1; }

# Drop the group from a copy of the functional SDC
echo "path_group_fault: removing group_path enable_broadcast from constraints/pgu_func.sdc"
grep -v "^group_path -name enable_broadcast" constraints/pgu_func.sdc > "$bad_sdc"
if cmp -s constraints/pgu_func.sdc "$bad_sdc"; then
  echo "path_group_fault: FAIL, no group_path line in constraints/pgu_func.sdc"
  exit 1
fi

# Expect the report to fail on the missing group
if CHECK_DEF=$good CHECK_SDC=$bad_sdc timeout 1200 openroad -exit -no_init -threads "${CHECK_THREADS:-4}" \
    scripts/path_group_report.tcl > "$bad_dir/path_group.log" 2>&1; then
  grep "^path_group_report:" "$bad_dir/path_group.log"
  echo "path_group_fault: FAIL, the report passed without its group"
  exit 1
fi
grep "^path_group_report:" "$bad_dir/path_group.log"
grep -q "^path_group_report: FAIL" "$bad_dir/path_group.log" \
  || { echo "path_group_fault: FAIL, the report ended without a verdict"; exit 1; }
echo "path_group_fault: PASS, the report refused the SDC without the group"
