#!/bin/bash
# Whole-die DRC on an M5 wire beside a grid strap over an SRAM
#
# Plants a 24 nm M5 wire 12 nm beside the M5 strap nearest the centre of the first SRAM in the DEF that has room
# for it (the rule M5.S.1 asks for 24 nm) in a copy of the GDS, and runs the check on the window that holds it.

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/pgu.gds}
def=${2:-${FLOW_DIR:-build/flow}/eco_route.def}
signoff_dir=${SIGNOFF_DIR:-build/signoff/${DESIGN:-pgu}}
sram=${SRAM_MACRO:-fakeram7_64x256}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
bad_dir=${CHECK_DIR:-build/checks}/faults/drc
bad=$bad_dir/pgu_bad_spacing.gds
rm -rf "$bad_dir"
mkdir -p "$bad_dir/signoff/drc"
for file in "$good" "$def" "$signoff_dir/report.json" "$signoff_dir/drc/violations.txt"; do
  [ -f "$file" ] || { echo "bad_spacing: FAIL, no $file"; exit 1; }
done

# Plant the wire in a copy of the layout
echo "bad_spacing: planting an M5 wire over the first SRAM of $def in a copy of $good"
place=$(python3 - "$good" "$def" "$platform_dir/lef/$sram.lef" "$bad" <<'EOF'
import re
import sys

import klayout.db as db

good, def_path, lef_path, bad = sys.argv[1:]
sram_name = lef_path.rsplit("/", 1)[-1].removesuffix(".lef")
M5 = (50, 0)
GAP = 0.012
WIDTH = 0.024
LENGTH = 1.0

# Find the first SRAM and its footprint
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read())
units = None
sram = None
for line in open(def_path):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(words[3])
    match = re.match(r"\s*- (\S+) " + sram_name + r" .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if match:
        sram = match
        break
if not size or not units or not sram:
    sys.exit("no SRAM placement or size found")
width, height = float(size.group(1)), float(size.group(2))
if sram.group(4) in ("E", "W", "FE", "FW"):
    width, height = height, width
left, bottom = int(sram.group(2)) / units, int(sram.group(3)) / units
footprint = db.DBox(left, bottom, left + width, bottom + height)
print(f"SRAM {sram.group(1)} at {footprint}", file=sys.stderr)

# Take the M5 strap nearest the SRAM's centre that has room for the wire on one side
layout = db.Layout()
layout.read(good)
top = layout.top_cell()
m5 = layout.find_layer(*M5)
shapes = db.Region(top.begin_shapes_rec_touching(m5, footprint.to_itype(layout.dbu)))
straps = [polygon.bbox().to_dtype(layout.dbu) for polygon in shapes.merged().each()]
straps = [box for box in straps if box.height() > 0.8 * footprint.height() and box.width() >= 0.1]
if not straps:
    sys.exit("no M5 strap over the SRAM")
centre = footprint.center()
wire = None
for strap in sorted(straps, key=lambda box: abs(box.center().x - centre.x)):
    for left in (strap.left - GAP - WIDTH, strap.right + GAP):
        trial = db.DBox(left, centre.y - LENGTH / 2, left + WIDTH, centre.y + LENGTH / 2)
        near = db.Region(top.begin_shapes_rec_touching(m5, trial.enlarged(0.2, 0.2).to_itype(layout.dbu)))
        others = [box for box in (p.bbox().to_dtype(layout.dbu) for p in near.each()) if not box.touches(strap)]
        if not others:
            wire = trial
            break
    if wire:
        break
if wire is None:
    sys.exit("no M5 strap over the SRAM has room for the wire")
top.shapes(m5).insert(wire)
layout.write(bad)
print(f"strap {strap}", file=sys.stderr)
print(f"{min(wire.left, strap.left):.4f} {wire.bottom:.4f} {max(wire.right, strap.right):.4f} {wire.top:.4f}")
EOF
)
status=$?
if [ $status -ne 0 ] || [ -z "$place" ]; then
  echo "bad_spacing: FAIL, the wire could not be planted"
  exit 1
fi
read -r x1 y1 x2 y2 <<< "$place"
echo "bad_spacing: wire and strap span ($x1 $y1 $x2 $y2) um, 12 nm apart"

# Pair the copy with sign-off's report of the layout that it came from
python3 - "$signoff_dir/report.json" "$bad" "$bad_dir/signoff/report.json" <<'EOF'
import hashlib
import json
import sys

source, gds, target = sys.argv[1:]
report = json.load(open(source))
keys = [key for key in report["inputs"] if key.endswith(".gds")]
report["inputs"][keys[0]] = hashlib.sha256(open(gds, "rb").read()).hexdigest()
json.dump(report, open(target, "w"), indent=1)
EOF
cp "$signoff_dir/drc/violations.txt" "$bad_dir/signoff/drc/"

# Expect the check to fail on the planted pair alone
echo "bad_spacing: running the check on the window of the wire"
if python3 scripts/drc_full.py "$bad" --signoff "$bad_dir/signoff" --out "$bad_dir/run" \
    --region "$x1 $y1 $x2 $y2" > "$bad_dir/check.log" 2>&1; then
  cat "$bad_dir/check.log"
  echo "bad_spacing: FAIL, the check passed the planted wire"
  exit 1
fi
cat "$bad_dir/check.log"
markers=$bad_dir/run/markers.txt
[ -f "$markers" ] || { echo "bad_spacing: FAIL, the check failed before it listed markers"; exit 1; }
planted=$(awk -v x1="$x1" -v y1="$y1" -v x2="$x2" -v y2="$y2" \
  '$8 == "yes" && $1 == "M5.S.1" && $2 >= x1 - 0.001 && $3 >= y1 - 0.001 && $4 <= x2 + 0.001 && $5 <= y2 + 0.001' \
  "$markers" | wc -l)
judged=$(awk '$8 == "yes"' "$markers" | wc -l)
if [ "$planted" -eq 0 ]; then
  echo "bad_spacing: FAIL, the check did not name M5.S.1 at the planted wire"
  exit 1
fi
if [ "$judged" -ne "$planted" ]; then
  echo "bad_spacing: FAIL, the check also failed on $((judged - planted)) markers away from the planted wire"
  exit 1
fi
echo "bad_spacing: PASS, the check failed on M5.S.1 at the planted wire and on nothing else"
