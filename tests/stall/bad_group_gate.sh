#!/bin/bash
# Group clock gate held open
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST COPY" >&2
  exit 1
fi
netlist=$1
copy=$2
gate='region[1].u_lane.groups[2].u_clock_gate.u_cell'
echo "bad group gate: copying $netlist to $copy"

# Tie the enable of lane 1's read-capture gate high
# Its registers keep their own load conditions, so the bench still passes, but the gate is open in a freeze.
GATE="\\$gate" awk '
  $2 == ENVIRON["GATE"] { target = 1 }
  target && sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)") { tied++; target = 0 }
  /;/ { target = 0 }
  { print }

  END {
    if (tied != 1) { print "bad group gate: tied " tied + 0 " enables of " ENVIRON["GATE"] > "/dev/stderr"; exit 1 }
    print "bad group gate: " ENVIRON["GATE"] " has its enable tied high" > "/dev/stderr"
  }' "$netlist" > "$copy"
