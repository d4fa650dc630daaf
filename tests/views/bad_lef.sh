#!/bin/bash
# Abstract comparison on a moved pin and on new obstructions

set -uo pipefail
design=${DESIGN:-pgu}
lef=${1:-${VIEW_DIR:-build/views}/$design.lef}
reference=${2:-flow/abstract_1.3.lef}
bad_dir=${VIEW_DIR:-build/views}_work/bad_lef
mkdir -p "$bad_dir"
for file in "$lef" "$reference"; do
  [ -f "$file" ] || { echo "bad_lef: FAIL, no $file"; exit 1; }
done

# Compare one copy with the reference, keeping the log
# LEF_WIDTH holds --width and the block's width for a block shorter than the reference.
compare() {
  python3 scripts/lef_compare.py check "$bad_dir/$1.lef" --reference "$reference" ${LEF_WIDTH:-} > "$bad_dir/$1.log" 2>&1
}

# Move the first rectangle of egress_tuser by one database unit
echo "bad_lef: moving the first rectangle of egress_tuser in $lef"
awk '
  $1 == "PIN" { moving = ($2 == "egress_tuser") }
  moving && $1 == "RECT" { $2 = sprintf("%.3f", $2 - 0.001); $0 = "        " $0; moved++; moving = 0 }
  { print }
  END { exit moved != 1 }
' "$lef" > "$bad_dir/moved_pin.lef" || { echo "bad_lef: FAIL, no egress_tuser rectangle in $lef"; exit 1; }
if compare moved_pin; then
  cat "$bad_dir/moved_pin.log"
  echo "bad_lef: FAIL, the comparison passed the moved pin"
  exit 1
fi
grep "^lef compare: " "$bad_dir/moved_pin.log"
if ! grep -q "^lef compare:   \(in \)\?pin egress_tuser[ ,]" "$bad_dir/moved_pin.log"; then
  echo "bad_lef: FAIL, the comparison failed without naming egress_tuser"
  exit 1
fi
echo "bad_lef: moved pin refused"

# Add a shape to the M8 obstructions, which a new layout may change
echo "bad_lef: adding an M8 obstruction to $lef"
awk '{ print } /^ *LAYER M8 ;/ && !added { print "     RECT  10 10 11 11 ;"; added = 1 }' "$lef" > "$bad_dir/new_obstruction.lef"
if ! compare new_obstruction; then
  cat "$bad_dir/new_obstruction.log"
  echo "bad_lef: FAIL, the comparison refused a change inside the obstructions"
  exit 1
fi
echo "bad_lef: new obstruction passed"

rm -f "$bad_dir"/*.lef
echo "bad_lef: PASS, the comparison refused the moved pin and let the obstructions differ"
