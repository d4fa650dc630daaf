#!/bin/bash
# Hand-off SDC of each mode, resolved on the routed layout

set -uo pipefail
layout=${1:-}
view_dir=${VIEW_DIR:-build/views}
work_dir=${view_dir}_work
timeout_s=${VIEW_TIMEOUT_S:-1800}
corners="SS TT FF"
mkdir -p "$work_dir"

if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "view_sdc: FAIL, no layout at '$layout'"
  exit 1
fi

# Measure the mean arrival of each mode at each corner, one thread a corner
for mode in func shift; do
  for corner in $corners; do
    echo "view_sdc: measuring the arrival of $mode at $corner"
    VIEW_DEF=$layout VIEW_SPEF=$view_dir/pgu_$corner.spef VIEW_SDC=constraints/pgu_$mode.sdc \
      VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_ARRIVAL=$work_dir/arrival_${mode}_$corner.txt \
      timeout "$timeout_s" openroad -exit -no_init -threads 1 scripts/view_arrival.tcl \
      > "$work_dir/arrival_${mode}_$corner.log" 2>&1 &
  done
  wait
  for corner in $corners; do
    grep "^view_arrival:" "$work_dir/arrival_${mode}_$corner.log" | grep -v " on "
    if ! grep -q "^view_arrival: $mode $corner done" "$work_dir/arrival_${mode}_$corner.log"; then
      echo "view_sdc: FAIL, no arrival for $mode at $corner, see $work_dir/arrival_${mode}_$corner.log"
      exit 1
    fi
  done
done

# Write each mode's SDC with its numbers
for mode in func shift; do
  tclsh scripts/view_sdc.tcl constraints/pgu_$mode.sdc "$work_dir/arrival_$mode" "$view_dir/pgu_$mode.sdc" || exit 1
done

# Read each SDC back at every corner without the helper
# The functional SDC at SS also times one input and one output against clocks that arrive at the mean.
late=$(cat "$work_dir/arrival_func_SS.txt")
early=$(cat "$work_dir/arrival_func_FF.txt")
failed=0
for mode in func shift; do
  for corner in $corners; do
    if [ "$mode $corner" = "func SS" ]; then
      compare="VIEW_ARRIVAL_LATE=$late VIEW_ARRIVAL_EARLY=$early"
    else
      compare=""
    fi
    env $compare VIEW_DIR="$view_dir" VIEW_TIMEOUT_S="$timeout_s" \
      scripts/view_readback.sh "$view_dir/pgu_$mode.sdc" "$corner" "$work_dir/readback_${mode}_$corner.log" \
      > "$work_dir/readback_${mode}_$corner.out" 2>&1 &
  done
  wait
  for corner in $corners; do
    cat "$work_dir/readback_${mode}_$corner.out"
    grep -q "PASS, read without a message" "$work_dir/readback_${mode}_$corner.out" || failed=$((failed + 1))
  done
done
if [ $failed -gt 0 ]; then
  echo "view_sdc: FAIL, $failed of 6 readbacks failed"
  exit 1
fi
echo "view_sdc: PASS, pgu_func.sdc and pgu_shift.sdc read back at SS, TT and FF"
