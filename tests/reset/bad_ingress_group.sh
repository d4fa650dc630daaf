#!/bin/bash
# Ingress that keeps its word group through reset
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$1
echo "bad ingress group: copying the RTL to $copy/rtl"
mkdir -p "$copy/rtl"
cp "$root"/rtl/*.sv "$copy/rtl/"

# Drop the group field from the reset of the tuple bus register
awk '
  /^  \/\/ Drive the tuple bus once per tick$/ { inside = 1 }
  inside && /^      tuple_group <= .0;$/ { dropped++; inside = 0; next }
  { print }
  END {
    if (dropped != 1) { print "bad ingress group: dropped " dropped + 0 " resets of tuple_group" > "/dev/stderr"; exit 1 }
    print "bad ingress group: tuple_group keeps its value through reset" > "/dev/stderr"
  }' "$root/rtl/pgu_ingress.sv" > "$copy/rtl/pgu_ingress.sv"
