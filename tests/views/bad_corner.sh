#!/bin/bash
# Readback at SS of an SDC whose hold delays take the FF arrival

set -uo pipefail
design=${DESIGN:-pgu}
view_dir=${VIEW_DIR:-build/views}
work_dir=${view_dir}_work/bad_corner
bad=$work_dir/${design}_func_SS.sdc
mkdir -p "$work_dir"

# Take the SS file's -max delays and the FF file's -min delays, as one file for both corners would
for corner in SS FF; do
  if [ ! -s "$view_dir/${design}_func_$corner.sdc" ]; then
    echo "bad_corner: FAIL, no $view_dir/${design}_func_$corner.sdc to copy"
    exit 1
  fi
done
awk 'NR == FNR { if ($0 ~ /^set_(input|output)_delay .* -min /) fast[FNR] = $0; next }
     (FNR in fast) && $0 ~ /^set_(input|output)_delay .* -min / { print fast[FNR]; next }
     { print }' "$view_dir/${design}_func_FF.sdc" "$view_dir/${design}_func_SS.sdc" > "$bad"
changed=$(diff "$view_dir/${design}_func_SS.sdc" "$bad" | grep -c "^>")
if [ "$changed" -eq 0 ]; then
  echo "bad_corner: FAIL, the copy holds no -min delay of FF"
  exit 1
fi
if ! grep -q "^set sram_corner SS$" "$bad"; then
  echo "bad_corner: FAIL, the copy does not hold the SRAM at its SS row"
  exit 1
fi
echo "bad_corner: reading $bad at SS, with $changed -min delays taken from ${design}_func_FF.sdc"

# Expect the readback to fail on hold at the ports
VIEW_DIR=$view_dir scripts/view_readback.sh "$bad" SS "$work_dir/readback.log"
status=$?
if [ $status -eq 0 ]; then
  echo "bad_corner: FAIL, the readback passed an SDC whose -min delays are those of FF"
  exit 1
fi
if ! grep -q "FAIL, hold at the .* ports" "$work_dir/readback.log"; then
  echo "bad_corner: FAIL, the readback failed, but not on hold at the ports, see $work_dir/readback.log"
  exit 1
fi
echo "bad_corner: PASS, the readback refused the bad copy"
