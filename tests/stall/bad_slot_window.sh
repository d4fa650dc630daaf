#!/bin/bash
# Ingress slot window held open
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST COPY" >&2
  exit 1
fi
netlist=$1
copy=$2
echo "bad slot window: copying $netlist to $copy"

# Tie the D input of the design's slot-window flop high
# The design then raises its ingress stall in any frame cycle in which the head holds no tuple, while the probe
# rebuilds the window from the frame-cycle flops, so the ingress flag check must fail.
awk '
  index($2, "\\u_ingress.slot_near$") == 1 || $2 == "\\u_ingress.slot_near" { target = 1 }
  target && sub(/\.D\([^)]*\)/, ".D(1'"'"'b1)") { tied++; target = 0 }
  /;/ { target = 0 }
  { print }

  END {
    if (tied != 1) { print "bad slot window: tied " tied + 0 " flops named u_ingress.slot_near" > "/dev/stderr"; exit 1 }
    print "bad slot window: u_ingress.slot_near has its D input tied high" > "/dev/stderr"
  }' "$netlist" > "$copy"
