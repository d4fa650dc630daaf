#!/bin/bash
# Hold buffer kinds on a netlist with an open hold buffer

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/eco_route.v}
script=$(cd "$(dirname "$0")/../.." && pwd)/scripts/hold_kinds.py
[ -f "$good" ] || { echo "bad_netlist: FAIL, no netlist at $good"; exit 1; }
work=$(mktemp -d "${TMPDIR:-/tmp}/bad_netlist.XXXXXX") || { echo "bad_netlist: FAIL, no temporary folder"; exit 1; }
trap 'rm -rf "$work"' EXIT

# Classify the netlist as it is
echo "bad_netlist: classifying $good"
if ! python3 "$script" "$good" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "bad_netlist: FAIL, the script refused the netlist as built"
  exit 1
fi
grep -v "^hold_kinds: " "$work/good.log"

# Open the output of the first hold buffer
bad=$work/bad_netlist.v
echo "bad_netlist: opening the output of the first hold buffer in a copy at $bad"
awk -v name_file="$work/hold_name" '
  !done && !inside && $2 ~ /^\\?hold/ && $3 ~ /^\(/ {
    inside = 1
    name = $2
  }
  inside && /\.Y\(/ {
    sub(/\.Y\([^)]*\)/, ".Y()")
    print name > name_file
    done = 1
    inside = 0
  }
  inside && /\);[ \t]*$/ { inside = 0 }
  { print }' "$good" > "$bad"
if [ ! -s "$work/hold_name" ]; then
  echo "bad_netlist: FAIL, no hold buffer with a .Y connection in $good"
  exit 1
fi
hold=$(sed 's/^\\//' "$work/hold_name")
echo "bad_netlist: $hold has its output open"

# Expect the script to refuse it for that buffer
echo "bad_netlist: classifying $bad"
if python3 "$script" "$bad" > "$work/bad.log" 2>&1; then
  cat "$work/bad.log"
  echo "bad_netlist: FAIL, the script passed a netlist in which $hold is open"
  exit 1
fi
grep -E "^hold_kinds: (FAIL|untraced)" "$work/bad.log"
if ! grep -q "^hold_kinds: untraced: $hold has its output open" "$work/bad.log"; then
  echo "bad_netlist: FAIL, the script failed, but not on $hold"
  exit 1
fi
echo "bad_netlist: PASS, the script refused the netlist with $hold open"
