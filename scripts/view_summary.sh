#!/bin/bash
# Sizes and counts of the hand-off views

set -uo pipefail
view_dir=${1:-build/views}
design=${DESIGN:-pgu}
missing=0

# Check each file is there
for file in $design.gds $design.lef $design.v ${design}_SS.lib ${design}_TT.lib ${design}_FF.lib ${design}_SS.spef \
  ${design}_TT.spef ${design}_FF.spef ${design}_func_SS.sdc ${design}_func_TT.sdc ${design}_func_FF.sdc \
  ${design}_shift_SS.sdc ${design}_shift_TT.sdc ${design}_shift_FF.sdc; do
  if [ ! -s "$view_dir/$file" ]; then
    echo "views: FAIL, $view_dir/$file is missing or empty"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || exit 1

# Count what each view holds
echo "views: $view_dir"
printf "views:   %-17s %d bytes\n" $design.gds "$(stat -c %s "$view_dir/$design.gds")"
size=$(awk '$1 == "SIZE" {print $2 " x " $4 " um"; exit}' "$view_dir/$design.lef")
pins=$(grep -c "^ *PIN " "$view_dir/$design.lef")
printf "views:   %-17s size %s, %d pins\n" $design.lef "$size" "$pins"
for corner in SS TT FF; do
  arcs=$(grep -cE "^\s*timing\s*\(" "$view_dir/${design}_$corner.lib")
  printf "views:   %-17s %d timing arcs\n" "${design}_$corner.lib" "$arcs"
done
cells=$(grep -cE "^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s|^\s*fakeram" "$view_dir/$design.v")
physical=$(grep -cE "^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s" "$view_dir/$design.v")
printf "views:   %-17s %d cells, %d of them fillers, decaps and taps\n" $design.v "$cells" "$physical"
for corner in SS TT FF; do
  nets=$(grep -c "^\*D_NET" "$view_dir/${design}_$corner.spef")
  printf "views:   %-17s %d nets\n" "${design}_$corner.spef" "$nets"
done
for mode in func shift; do
  for corner in SS TT FF; do
    file=${design}_${mode}_$corner.sdc
    delays=$(grep -cE "^set_(input|output)_delay" "$view_dir/$file")
    sourced=$(grep -c "^source" "$view_dir/$file")
    arrival=$(sed -n "s/^# Mean arrival at the port registers at $corner .*: \([0-9.]*\) ps$/\1/p" "$view_dir/$file")
    printf "views:   %-17s %d port delays, %d files sourced, arrival %s ps\n" "$file" "$delays" "$sourced" "${arrival:-missing}"
  done
done
