#!/bin/bash
# IR drop check on SRAMs drawing a hundred times their estimate

set -uo pipefail
layout=${1:-${FLOW_DIR:-build/flow}/eco_route.def}
signoff=${2:-build/signoff/${DESIGN:-pgu}}
sram=${SRAM_MACRO:-fakeram7_64x256}
work=${IR_DIR:-build/checks/ir}/bad_grid
mkdir -p "$work"
[ -f "$layout" ] || { echo "ir_drop test: FAIL, no layout at $layout"; exit 1; }
[ -f "$signoff/power/instances.tsv" ] || { echo "ir_drop test: FAIL, no power/instances.tsv in $signoff"; exit 1; }

# Raise every SRAM estimate to 200 mW, a hundred times the 2 mW of the limits
echo "ir_drop test: $layout with each $sram at 200 mW"
if IR_DEF=$layout IR_POWER=$signoff/power/instances.tsv IR_MACRO_MW="$sram=200" IR_DIR=$work SRAM_MACRO=$sram \
    timeout 3600 openroad -exit -no_init -threads "${CHECK_THREADS:-4}" scripts/ir_drop.tcl > "$work/run.log" 2>&1; then
  grep "^ir_drop:" "$work/run.log"
  echo "ir_drop test: FAIL, the check passed SRAMs at 200 mW"
  exit 1
fi
grep "^ir_drop:" "$work/run.log"

# Expect a failure on the limit
grep -q "^ir_drop: FAIL, .* over [0-9.]*%$" "$work/run.log" \
  || { echo "ir_drop test: FAIL, the check failed for another reason"; exit 1; }
echo "ir_drop test: PASS, the check refused SRAMs at 200 mW"
