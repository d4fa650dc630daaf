#!/bin/bash
# Abstract comparison on a moved pin and a changed grid obstruction

set -uo pipefail
base=${1:-build/eco/base_views/pgu.lef}
changed=${2:-build/views/pgu.lef}
bad_dir=build/checks/faults
mkdir -p "$bad_dir"
for file in "$base" "$changed"; do
  [ -f "$file" ] || { echo "bad_lef: FAIL, no $file"; exit 1; }
done
failed=0

# Expect the comparison to refuse a copy
expect_fail() {
  local name=$1
  if python3 scripts/lef_compare.py "$base" "$bad_dir/bad_lef_$name.lef" > "$bad_dir/bad_lef_$name.log" 2>&1; then
    echo "bad_lef: FAIL, the comparison passed the $name copy"
    failed=1
  else
    grep "^lef compare: .*\(differ\|not allowed\)" "$bad_dir/bad_lef_$name.log"
    echo "bad_lef: $name refused"
  fi
}

# Move the first pin shape by one grid step
echo "bad_lef: moving the first pin rectangle of $changed"
awk '/^  PIN /{pin=1} pin && /RECT/ && !done {$2 = sprintf("%.3f", $2 + 0.001); done=1} {print}' "$changed" > "$bad_dir/bad_lef_pin.lef"
expect_fail pin

# Add a shape to the M8 obstructions
echo "bad_lef: adding an M8 obstruction to $changed"
awk '{print} /^    LAYER M8 ;/ {print "      RECT  10 10 11 11 ;"}' "$changed" > "$bad_dir/bad_lef_grid.lef"
expect_fail grid

rm -f "$bad_dir"/bad_lef_*.lef
[ $failed -eq 0 ] && echo "bad_lef: PASS, the comparison refused both copies" || exit 1
