#!/bin/bash
# Ingress enable copy without the ingress stall
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST COPY" >&2
  exit 1
fi
netlist=$1
copy=$2
echo "bad ingress enable: copying $netlist to $copy"

# Feed the ingress copy of the enable from the egress flag alone
# The flop's D takes the egress flag's QN, so the copy still drops on an egress stall but stays set through an
# ingress stall. Only the ingress region's clock gate and pop slots follow this copy.
awk '
  NR == FNR && index($2, "\\u_egress.stall_flag$") == 1 { inside = 1 }
  NR == FNR && inside && match($0, /\.QN\([^)]*\)/) { net = substr($0, RSTART + 4, RLENGTH - 5) }
  NR == FNR { if (/;/) inside = 0; next }

  FNR == 1 && net == "" { print "bad ingress enable: no QN net on u_egress.stall_flag" > "/dev/stderr"; exit 1 }
  index($2, "\\u_ingress.run$") == 1 { target = 1 }
  target && sub(/\.D\([^)]*\)/, ".D(" net ")") { rewired++; target = 0 }
  /;/ { target = 0 }
  { print }

  END {
    if (rewired != 1) { print "bad ingress enable: rewired " rewired + 0 " flops named u_ingress.run" > "/dev/stderr"; exit 1 }
    print "bad ingress enable: u_ingress.run now takes D from " net > "/dev/stderr"
  }' "$netlist" "$netlist" > "$copy"
