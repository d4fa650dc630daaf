#!/bin/bash
# SRAM path report on an SDC whose SS late scale leaves no time after the SRAM

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/eco_route.def}
spef=${CHECK_SPEF:-build/checks/path_group_report.spef}
bad_dir=build/checks/faults
bad_sdc=$bad_dir/sram_late.sdc
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "sram_paths_fault: FAIL, no layout at $good"; exit 1; }
[ -f "$spef" ] || { echo "sram_paths_fault: FAIL, no SPEF at $spef"; exit 1; }

# Raise the SS late scale to 3.00 in a copy of the functional SDC
echo "sram_paths_fault: setting the SS late scale to 3.00 in a copy of constraints/pgu_func.sdc"
sed -E 's/^(  SS  \{[0-9.]+ )[0-9.]+/\13.00/' constraints/pgu_func.sdc > "$bad_sdc"
if cmp -s constraints/pgu_func.sdc "$bad_sdc"; then
  echo "sram_paths_fault: FAIL, no SS row in constraints/pgu_func.sdc to change"
  exit 1
fi

# Expect the report to fail on negative setup slack at SS
if SIGNOFF_CORNER=SS CHECK_DEF=$good CHECK_SDC=$bad_sdc CHECK_SPEF=$spef timeout 1800 \
    openroad -exit -no_init -threads "${CHECK_THREADS:-4}" scripts/sram_paths.tcl > "$bad_dir/sram_paths.log" 2>&1; then
  grep "^sram_paths:" "$bad_dir/sram_paths.log"
  echo "sram_paths_fault: FAIL, the report passed an SRAM three times slower"
  exit 1
fi
grep "^sram_paths:" "$bad_dir/sram_paths.log"
if ! grep -q "^sram_paths: SS setup .* WNS -" "$bad_dir/sram_paths.log"; then
  echo "sram_paths_fault: FAIL, the report failed, but not on negative slack, see $bad_dir/sram_paths.log"
  exit 1
fi
echo "sram_paths_fault: PASS, the report refused the slow SRAM"
