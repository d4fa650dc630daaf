#!/bin/bash
# Hand-off SDC of each mode and corner, resolved on the routed layout

set -uo pipefail
design=${DESIGN:-pgu}
layout=${1:-}
view_dir=${VIEW_DIR:-build/views}
work_dir=${view_dir}_work
timeout_s=${VIEW_TIMEOUT_S:-1800}
corners="SS TT FF"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work_dir"
start=$SECONDS

if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "view_sdc: FAIL, no layout at '$layout'"
  exit 1
fi

# Measure the mean arrival of each mode at each corner, one thread a corner
for mode in func shift; do
  for corner in $corners; do
    echo "view_sdc: measuring the arrival of $mode at $corner"
    VIEW_DEF=$layout VIEW_SPEF=$view_dir/${design}_$corner.spef VIEW_SDC=constraints/pgu_$mode.sdc \
      VIEW_LIBERTY_DIR=$work_dir/liberty VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_ARRIVAL=$work_dir/arrival_${mode}_$corner.txt \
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
echo "view_sdc: arrivals measured in $((SECONDS - start)) s"

# Write one SDC for each mode and corner with that corner's arrival
# The single file of each mode that older builds wrote is removed, so that no stale copy is handed off.
rm -f "$view_dir/${design}_func.sdc" "$view_dir/${design}_shift.sdc"
for mode in func shift; do
  for corner in $corners; do
    tclsh scripts/view_sdc.tcl constraints/pgu_$mode.sdc "$work_dir/arrival_${mode}_$corner.txt" $corner \
      "$view_dir/${design}_${mode}_$corner.sdc" || exit 1
  done
done

# Read each SDC back at its own corner, without the helper and with one corner loaded
# The functional files also time one input and one output against a clock that arrives at the mean.
failed=0
for mode in func shift; do
  for corner in $corners; do
    if [ $mode = func ]; then
      compare="VIEW_ARRIVAL=$(cat "$work_dir/arrival_${mode}_$corner.txt")"
    else
      compare=""
    fi
    env $compare VIEW_DIR="$view_dir" VIEW_TIMEOUT_S="$timeout_s" \
      scripts/view_readback.sh "$view_dir/${design}_${mode}_$corner.sdc" $corner "$work_dir/readback_${mode}_$corner.log" \
      > "$work_dir/readback_${mode}_$corner.out" 2>&1 &
  done
  wait
  for corner in $corners; do
    cat "$work_dir/readback_${mode}_$corner.out"
    grep -q " PASS, read without a message" "$work_dir/readback_${mode}_$corner.out" || failed=$((failed + 1))
  done
done
if [ $failed -gt 0 ]; then
  echo "view_sdc: FAIL, $failed of 6 readbacks failed, after $((SECONDS - start)) s"
  exit 1
fi
echo "view_sdc: PASS, ${design}_func and ${design}_shift at SS, TT and FF each read back at its own corner in $((SECONDS - start)) s"
