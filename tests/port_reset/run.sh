#!/bin/bash
# Port reset test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath -e "${RTL_DIR:-$root}") || exit 1
source "$root/tests/design.sh" || exit 1
work=$(realpath -m "${PORT_RESET_BUILD:-$root/$design_build/ports/reset}")
seeds=${PORT_RESET_SEEDS:-32}
mkdir -p "$work"
cd "$work" || exit 1
start=$SECONDS

# Build the bench on the RTL at four lanes
mapfile -t rtl < <(design_rtl "$rtl_dir")
define=("${design_defines[@]/#/-D}")
echo "port reset: $design RTL from $rtl_dir, building in $work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique \
  --top-module pgu_port_reset_tb -Mdir obj "${define[@]}" \
  "$root/tb/pgu_ref_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "${design_models[@]}" "${rtl[@]}" \
  "$root/tests/port_reset/pgu_port_reset_tb.sv" > build.log 2>&1 || {
  tail -n 20 build.log
  echo "port reset: FAIL (build)"
  exit 1
}

# Run one case and keep its log
failed=0
run_case() {
  local name=$1
  shift
  local log=$name.log
  local status=0
  timeout 300 ./obj/Vpgu_port_reset_tb "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^port reset: .*: PASS$" "$log" && ! grep -q "ERROR\|%Error" "$log"; then
    echo "port reset: $name: PASS, $(sed -n 's/^port reset: [a-z_0-9]*: first beat taken/first beat taken/p' "$log")"
  else
    echo "port reset: $name: FAIL (exit $status), see $work/$log"
    grep -m 6 "ERROR\|%Error" "$log" | sed 's/^/port reset:   /'
    failed=$((failed + 1))
  fi
}

# Offer a tuple in the cycles that end at edges 2 and 3, and hold a result and a total through a reset
for name in ingress_edge2 ingress_edge3 egress_result egress_total; do
  run_case "$name" +case=$name
done

# Start from random register values with rst_n low, one seed a run
for ((seed = 1; seed <= seeds; seed++)); do
  run_case "power_up_seed$seed" +case=power_up +verilator+rand+reset+2 +verilator+seed+$seed
done

if [ $failed -ne 0 ]; then
  echo "port reset: FAIL, $failed of $((4 + seeds)) runs failed in $((SECONDS - start)) s"
  exit 1
fi
echo "port reset: PASS, $((4 + seeds)) runs in $((SECONDS - start)) s"
