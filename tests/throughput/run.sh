#!/bin/bash
# Throughput with beats between tuples
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath -e "${RTL_DIR:-$root}") || exit 1
source "$root/tests/design.sh" || exit 1
work=$(realpath -m "${THROUGHPUT_BUILD:-$root/$design_build/throughput}")
mkdir -p "$work"
cd "$work" || exit 1
start=$SECONDS

# Cases at four lanes, then one dropped beat after every tuple at the other lane counts
# The last four put floor(40/LANES) - 2 beats between every two tuples, the most that the interface specification
# lets a product take at full rate.
cases=(
  "4 dropped +kind=dropped +extra=1 +every=1 +length=4096"
  "4 beta +kind=beta +extra=1 +every=1 +length=4096"
  "4 dropped_three +kind=dropped +extra=3 +every=1 +length=4096"
  "4 dropped_every_64 +kind=dropped +extra=1 +every=64 +length=4096"
  "4 back_to_back +kind=next +every=32 +length=64 +products=16"
  "2 dropped +kind=dropped +extra=1 +every=1 +length=4096"
  "3 dropped +kind=dropped +extra=1 +every=1 +length=4096"
  "5 dropped +kind=dropped +extra=1 +every=1 +length=4096"
  "2 mixed_most +kind=mixed +extra=18 +every=1 +length=4096"
  "3 mixed_most +kind=mixed +extra=11 +every=1 +length=4096"
  "4 mixed_most +kind=mixed +extra=8 +every=1 +length=4096"
  "5 mixed_most +kind=mixed +extra=6 +every=1 +length=4096"
)

# Build the bench at one lane count
mapfile -t rtl < <(design_rtl "$rtl_dir")
define=("${design_defines[@]/#/-D}")
build() {
  local lanes=$1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pgu_throughput_tb -GLANES="$lanes" \
    -Mdir "lanes$lanes" "${define[@]}" "$root/tb/pgu_ref_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "${design_models[@]}" "${rtl[@]}" "$root/tests/throughput/pgu_throughput_tb.sv" > "build_lanes$lanes.log" 2>&1
}

echo "throughput: $design RTL from $rtl_dir, building in $work"
for lanes in $(printf '%s\n' "${cases[@]}" | cut -d' ' -f1 | sort -u); do
  if ! build "$lanes"; then
    tail -n 20 "build_lanes$lanes.log"
    echo "throughput: FAIL (build at $lanes lanes)"
    exit 1
  fi
done

# Run every case and keep its log
failed=0
for entry in "${cases[@]}"; do
  read -r lanes name plusargs <<< "$entry"
  log=lanes${lanes}_$name.log
  status=0
  timeout 300 "./lanes$lanes/Vpgu_throughput_tb" +name="$name" $plusargs > "$log" 2>&1 || status=$?
  ingress=$(sed -nE 's/^FIGURE ingress_cycles_per_tuple ([0-9.]+)$/\1/p' "$log")
  egress=$(sed -nE 's/^FIGURE egress_cycles_per_tuple ([0-9.]+)$/\1/p' "$log")
  figures="cycles per tuple ${ingress:-not measured} at the ingress, ${egress:-not measured} at the egress"
  if [ $status -eq 0 ] && grep -q "^throughput: $name: PASS$" "$log" && ! grep -q "ERROR\|%Error" "$log"; then
    echo "throughput: $lanes lanes, $name: PASS, $figures"
  else
    echo "throughput: $lanes lanes, $name: FAIL (exit $status), $figures, see $work/$log"
    grep -m 4 "ERROR\|%Error\|frozen cycles" "$log" | sed 's/^/throughput:   /'
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "throughput: FAIL, $failed of ${#cases[@]} cases failed in $((SECONDS - start)) s"
  exit 1
fi
echo "throughput: PASS, ${#cases[@]} cases in $((SECONDS - start)) s"
