#!/bin/bash
# SLVT share check on a layout swapped to SLVT

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_route.def}
bad_dir=build/checks/faults
bad=$bad_dir/vt_share.def
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "vt_share_fault: FAIL, no layout at $good"; exit 1; }

# Swap every second LVT or RVT logic cell to its SLVT twin
echo "vt_share_fault: swapping half of the LVT and RVT cells of $good to SLVT"
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $3 ~ /_ASAP7_75t_(L|R)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (count++ % 2 == 0) { sub(/_ASAP7_75t_(L|R) /, "_ASAP7_75t_SL "); swapped++ }
  }
  { print }
  END { print "vt_share_fault: " swapped " cells swapped" > "/dev/stderr" }
' "$good" > "$bad"

# Expect the check to refuse the share
if tclsh scripts/vt_share.tcl "$bad" > "$bad_dir/vt_share.log" 2>&1; then
  cat "$bad_dir/vt_share.log"
  echo "vt_share_fault: FAIL, the check passed a layout of mostly SLVT cells"
  exit 1
fi
cat "$bad_dir/vt_share.log"
grep -q "FAIL, SLVT share" "$bad_dir/vt_share.log" \
  || { echo "vt_share_fault: FAIL, the check failed for another reason"; exit 1; }
echo "vt_share_fault: PASS, the check refused the swapped layout"
