#!/bin/bash
# Floorplan check on pins off the plan
#
# Swaps ingress_tdata[3] and ingress_tdata[5] (both on M4) and moves egress_tdata[0] one M4 track north in a
# placed DEF, and expects the floorplan check to fail on the pin plan, naming all three pins.

set -euo pipefail
good=${1:-build/flow/detail_place.def}
bad_dir=${FLOW_DIR:-build/flow}/tests
bad=$bad_dir/bad_pins.def
mkdir -p "$bad_dir"

# Swap two data pins and move a third
echo "bad_pins: swapping ingress_tdata[3] and [5], moving egress_tdata[0] by 0.048 um in $good"
awk '
  /^PINS / { inside = 1 }
  /^END PINS/ { inside = 0 }
  inside && $1 == "-" {
    moving = ($2 == "egress_tdata[0]")
    if ($2 == "ingress_tdata[3]") { gsub(/ingress_tdata\[3\]/, "ingress_tdata[5]"); changes++ }
    else if ($2 == "ingress_tdata[5]") { gsub(/ingress_tdata\[5\]/, "ingress_tdata[3]"); changes++ }
  }
  inside && moving && /\+ (FIXED|PLACED) \(/ { $5 = $5 + 48; changes++; moving = 0; $0 = "        " $0 }
  { print }
  END { if (changes != 3) exit 1 }
' "$good" > "$bad" || { echo "bad_pins: FAIL, could not find the three pins in $good"; exit 1; }

# Expect the check to refuse all three pins
if CHECK_DEF=$bad openroad -exit -no_init scripts/check_floorplan.tcl > "$bad_dir/bad_pins.log" 2>&1; then
  echo "bad_pins: FAIL, the check passed pins off the plan"
  exit 1
fi
grep "pin_plan\|check_floorplan:   " "$bad_dir/bad_pins.log"
for pin in 'ingress_tdata\[3\]' 'ingress_tdata\[5\]' 'egress_tdata\[0\]'; do
  if ! grep -q "^check_floorplan:   $pin " "$bad_dir/bad_pins.log"; then
    echo "bad_pins: FAIL, the check did not name $pin"
    exit 1
  fi
done
echo "bad_pins: PASS, the check refused the swapped and the moved pins"
