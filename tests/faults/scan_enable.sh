#!/bin/bash
# Scan enable check on a small budget and on a layout with one scan flop cut off from scan_en

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/eco_route.def}
bad_dir=${FAULT_DIR:-build/checks/faults}
corner=${SIGNOFF_CORNER:-SS}
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "scan_enable_fault: FAIL, no layout at $good"; exit 1; }

# Run the check at one corner and expect a failure whose line matches a pattern
expect_failure() {
  local name=$1 layout=$2 budget=$3 pattern=$4
  local log=$bad_dir/scan_enable_$name.log
  echo "scan_enable_fault: $name, openroad scripts/scan_enable.tcl at $corner on $layout${budget:+, budget $budget ps}"
  if SIGNOFF_CORNER=$corner CHECK_DEF=$layout SCAN_ENABLE_BUDGET_PS=$budget timeout 1800 \
      openroad -exit -no_init -threads "${CHECK_THREADS:-4}" scripts/scan_enable.tcl > "$log" 2>&1; then
    grep "^scan_enable:" "$log"
    echo "scan_enable_fault: FAIL, $name: the check passed"
    return 1
  fi
  grep "^scan_enable:" "$log" | grep -v " on $layout with \| timing the "
  if ! grep -q "^scan_enable: $corner FAIL, .*$pattern" "$log"; then
    echo "scan_enable_fault: FAIL, $name: the check did not fail on '$pattern'"
    return 1
  fi
  echo "scan_enable_fault: PASS, $name: the check refused it"
}
failed=0

# Give the good layout a budget of 100 ps, far below any scan_en tree across the strip
expect_failure small_budget "$good" 100 "over the budget of 100.0 ps" || failed=$((failed + 1))

# Take the scan enable off one scan flop in a copy of the layout
# The flop is the middle one of the component list that is no spare, and its SE pin is left unconnected.
cut=$bad_dir/scan_enable_cut.def
flop=$(python3 - "$good" "$cut" <<'EOF'
import re, sys
good, cut = sys.argv[1], sys.argv[2]
text = open(good).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
flops = [name for name, master in re.findall(r"^\s*- (\S+) (SDFH\S+)", components, re.M) if not name.startswith("spare_")]
flop = flops[len(flops) // 2]
nets_at = text.index("\nNETS ")
connection = re.compile(r"\( " + re.escape(flop) + r" SE \)\s*")
nets, count = connection.subn("", text[nets_at:], count=1)
if count != 1:
    sys.exit(f"no SE connection of {flop} in {good}")
open(cut, "w").write(text[:nets_at] + nets)
print(flop)
EOF
)
if [ -z "$flop" ]; then
  echo "scan_enable_fault: FAIL, no scan flop could be cut off in a copy of $good"
  exit 1
fi
echo "scan_enable_fault: SE of $flop unconnected in $cut"
expect_failure cut_flop "$cut" "" "scan flop SE endpoints for" || failed=$((failed + 1))
rm -f "$cut"

if [ $failed -gt 0 ]; then
  echo "scan_enable_fault: FAIL, $failed of 2 bad inputs passed or failed for another reason"
  exit 1
fi
echo "scan_enable_fault: PASS, the check refused both bad inputs"
