#!/bin/bash
# Spare check on a layout without one lane group

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_place.def}
bad_dir=${FLOW_DIR:-build/flow}/tests
bad=$bad_dir/bad_spares.def
group=spare_lane1_1_2
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "bad_spares: FAIL, no layout at $good"; exit 1; }

# Take lane 1's first group where the floorplan left that grid point out over an SRAM
if ! grep -q -- "- ${group}_" "$good"; then
  group=$(awk '$1 == "-" && match($2, /^spare_lane1_[0-9]+_[0-9]+_/) { print substr($2, 1, RLENGTH - 1); exit }' "$good")
  [ -n "$group" ] || { echo "bad_spares: FAIL, no spare group of lane 1 in $good"; exit 1; }
fi

# Pass the layout as it is
echo "bad_spares: checking $good"
if ! python3 scripts/spare_map.py "$good" > "$bad_dir/good_spares.log" 2>&1; then
  cat "$bad_dir/good_spares.log"
  echo "bad_spares: FAIL, the check refused the layout as built"
  exit 1
fi
grep "^check_spares: PASS" "$bad_dir/good_spares.log"

# Remove the group's components
echo "bad_spares: removing the components of $group from $good"
awk -v prefix="${group}_" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && index($2, prefix) == 1 { next }
  { print }' "$good" > "$bad"
removed=$(( $(wc -l < "$good") - $(wc -l < "$bad") ))
if [ "$removed" -eq 0 ]; then
  echo "bad_spares: FAIL, no component of $group in $good"
  exit 1
fi
echo "bad_spares: $removed components removed"

# Expect the check to refuse it for that group
if python3 scripts/spare_map.py "$bad" > "$bad_dir/bad_spares.log" 2>&1; then
  cat "$bad_dir/bad_spares.log"
  echo "bad_spares: FAIL, the check passed a layout without $group"
  exit 1
fi
grep -E "^check_spares: (FAIL|  )|^lane1 " "$bad_dir/bad_spares.log"
if ! grep -q "^check_spares:   groups: $group is missing" "$bad_dir/bad_spares.log"; then
  echo "bad_spares: FAIL, the check failed, but not on the missing $group"
  exit 1
fi
echo "bad_spares: PASS, the check refused the layout without $group"
