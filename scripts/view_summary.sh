#!/bin/bash
# Sizes and counts of the hand-off views

set -uo pipefail
view_dir=${1:-build/views}
missing=0

# Check each file is there
for file in pgu.gds pgu.lef pgu.v pgu_SS.lib pgu_TT.lib pgu_FF.lib pgu_SS.spef pgu_TT.spef pgu_FF.spef \
  pgu_func_SS.sdc pgu_func_TT.sdc pgu_func_FF.sdc pgu_shift_SS.sdc pgu_shift_TT.sdc pgu_shift_FF.sdc; do
  if [ ! -s "$view_dir/$file" ]; then
    echo "views: FAIL, $view_dir/$file is missing or empty"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || exit 1

# Count what each view holds
echo "views: $view_dir"
printf "views:   %-17s %d bytes\n" pgu.gds "$(stat -c %s "$view_dir/pgu.gds")"
size=$(awk '$1 == "SIZE" {print $2 " x " $4 " um"; exit}' "$view_dir/pgu.lef")
pins=$(grep -c "^ *PIN " "$view_dir/pgu.lef")
printf "views:   %-17s size %s, %d pins\n" pgu.lef "$size" "$pins"
for corner in SS TT FF; do
  arcs=$(grep -cE "^\s*timing\s*\(" "$view_dir/pgu_$corner.lib")
  printf "views:   %-17s %d timing arcs\n" "pgu_$corner.lib" "$arcs"
done
cells=$(grep -cE "^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s|^\s*fakeram" "$view_dir/pgu.v")
physical=$(grep -cE "^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s" "$view_dir/pgu.v")
printf "views:   %-17s %d cells, %d of them fillers, decaps and taps\n" pgu.v "$cells" "$physical"
for corner in SS TT FF; do
  nets=$(grep -c "^\*D_NET" "$view_dir/pgu_$corner.spef")
  printf "views:   %-17s %d nets\n" "pgu_$corner.spef" "$nets"
done
for mode in func shift; do
  for corner in SS TT FF; do
    file=pgu_${mode}_$corner.sdc
    delays=$(grep -cE "^set_(input|output)_delay" "$view_dir/$file")
    sourced=$(grep -c "^source" "$view_dir/$file")
    arrival=$(sed -n "s/^# Mean arrival at the port registers at $corner .*: \([0-9.]*\) ps$/\1/p" "$view_dir/$file")
    printf "views:   %-17s %d port delays, %d files sourced, arrival %s ps\n" "$file" "$delays" "$sourced" "${arrival:-missing}"
  done
done
