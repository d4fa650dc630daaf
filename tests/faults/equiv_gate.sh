#!/bin/bash
# Equivalence check on a changed gate

set -uo pipefail
good=${1:-${FLOW_DIR:-build/flow}/detail_route.def}
bad_dir=build/checks/faults
bad=$bad_dir/equiv_gate.def
mkdir -p "$bad_dir"
[ -f "$good" ] || { echo "equiv_gate: FAIL, no layout at $good"; exit 1; }

# Change the gate that drives ingress_tready
echo "equiv_gate: changing one gate of $good"
if ! GOOD_DEF=$good BAD_DEF=$bad openroad -exit -no_init tests/faults/equiv_gate.tcl > "$bad_dir/equiv_gate_def.log" 2>&1; then
  tail -3 "$bad_dir/equiv_gate_def.log"
  echo "equiv_gate: FAIL, no bad layout written"
  exit 1
fi
grep "^equiv_gate:" "$bad_dir/equiv_gate_def.log"

# Expect the check to find the difference
if tools/equiv.sh "$bad" "$bad_dir/equiv" > "$bad_dir/equiv_gate.log" 2>&1; then
  tail -3 "$bad_dir/equiv_gate.log"
  echo "equiv_gate: FAIL, the check passed a changed gate"
  exit 1
fi
grep "^equiv: \|Verdict" "$bad_dir/equiv_gate.log" | tail -3
echo "equiv_gate: PASS, the check refused the changed gate"
