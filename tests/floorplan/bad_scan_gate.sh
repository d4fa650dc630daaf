#!/bin/bash
# Scan check on a chain whose end gate is not held by scan_en
#
# Moves the second input of the first chain's scan_out gate from scan_en to rst_n in a placed DEF,
# and expects the floorplan and scan check to fail on that chain.

set -euo pipefail
good=${1:-build/flow/detail_place.def}
bad_dir=${FLOW_DIR:-build/flow}/tests
bad=$bad_dir/bad_scan_gate.def
mkdir -p "$bad_dir"

# Tie the gate to rst_n
echo "bad_scan_gate: moving scan_out_gate_0 B of $good from scan_en to rst_n"
sed -e 's/ ( scan_out_gate_0 B )//' \
  -e 's/^\(    - rst_n ( PIN rst_n )\)/\1 ( scan_out_gate_0 B )/' "$good" > "$bad"
if [ "$(grep -c '( scan_out_gate_0 B )' "$bad")" != 1 ] || ! grep -q '^    - rst_n ( PIN rst_n ) ( scan_out_gate_0 B )' "$bad"; then
  echo "bad_scan_gate: FAIL, could not move the gate input in $good"
  exit 1
fi

# Expect the check to refuse chain 0
if CHECK_DEF=$bad openroad -exit -no_init scripts/check_floorplan.tcl > "$bad_dir/bad_scan_gate.log" 2>&1; then
  echo "bad_scan_gate: FAIL, the check passed a chain whose end gate ignores scan_en"
  exit 1
fi
grep "FAIL scan_chain: chain 0" "$bad_dir/bad_scan_gate.log"
echo "bad_scan_gate: PASS, the check refused the chain"
