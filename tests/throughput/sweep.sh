#!/bin/bash
# Cycles per tuple against the number of beats between tuples
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath -e "${RTL_DIR:-$root}") || exit 1
source "$root/tests/design.sh" || exit 1
work=$(realpath -m "${THROUGHPUT_BUILD:-$root/$design_build/throughput}/sweep")
jobs=${SWEEP_JOBS:-4}
length=${SWEEP_LENGTH:-4096}
counts=("$@")
[ ${#counts[@]} -ne 0 ] || counts=(2 3 4 5)
mkdir -p "$work"
cd "$work" || exit 1
rm -f ./*.figure
start=$SECONDS

# Build the bench at each lane count
mapfile -t rtl < <(design_rtl "$rtl_dir")
define=("${design_defines[@]/#/-D}")
echo "sweep: $design RTL from $rtl_dir, one product of $length tuples, building in $work"
for lanes in "${counts[@]}"; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pgu_throughput_tb -GLANES="$lanes" \
    -Mdir "lanes$lanes" "${define[@]}" "$root/tb/pgu_ref_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "${design_models[@]}" "${rtl[@]}" "$root/tests/throughput/pgu_throughput_tb.sv" > "build_lanes$lanes.log" 2>&1 || {
    tail -n 20 "build_lanes$lanes.log"
    echo "sweep: FAIL (build at $lanes lanes)"
    exit 1
  }
done

# Run one point: beta, gamma and dropped beats in turn between every two tuples, results checked, rate not
run_point() {
  local lanes=$1 beats=$2
  local log=lanes${lanes}_beats$beats.log
  local status=0 ingress egress
  timeout 300 "./lanes$lanes/Vpgu_throughput_tb" +name="beats$beats" +kind=mixed +extra="$beats" +every=1 \
    +length="$length" +check_rate=0 > "$log" 2>&1 || status=$?
  ingress=$(sed -nE 's/^FIGURE ingress_cycles_per_tuple ([0-9.]+)$/\1/p' "$log")
  egress=$(sed -nE 's/^FIGURE egress_cycles_per_tuple ([0-9.]+)$/\1/p' "$log")
  if [ $status -ne 0 ] || ! grep -q "^throughput: beats$beats: PASS$" "$log" || [ -z "$ingress" ] || [ -z "$egress" ]; then
    echo "sweep: $lanes lanes, $beats beats: FAIL (exit $status), see $work/$log"
    echo "FAIL" > "lanes${lanes}_beats$beats.figure"
    return
  fi
  echo "$ingress $egress" > "lanes${lanes}_beats$beats.figure"
}

# Sweep from no extra beat to two more than a tick can take
for lanes in "${counts[@]}"; do
  for ((beats = 0; beats <= 40 / lanes + 1; beats++)); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_point "$lanes" "$beats" &
  done
done
wait

# Tabulate cycles per tuple at the ingress and the egress, and the last count without a loss
failed=0
for lanes in "${counts[@]}"; do
  echo "sweep: $lanes lanes, full rate $(awk -v lanes="$lanes" 'BEGIN { printf "%.3f", 40 / lanes }') cycles per tuple"
  printf 'sweep:   %5s  %8s  %8s\n' beats ingress egress
  free=-1
  for ((beats = 0; beats <= 40 / lanes + 1; beats++)); do
    read -r ingress egress < "lanes${lanes}_beats$beats.figure"
    if [ "$ingress" = FAIL ]; then
      failed=$((failed + 1))
      printf 'sweep:   %5d  %8s\n' "$beats" FAIL
      continue
    fi
    printf 'sweep:   %5d  %8s  %8s\n' "$beats" "$ingress" "$egress"
    if awk -v a="$ingress" -v b="$egress" -v lanes="$lanes" 'BEGIN { exit !(a - 40 / lanes < 0.0005 && b - 40 / lanes < 0.0005) }' \
      && [ $free -eq $((beats - 1)) ]; then
      free=$beats
    fi
  done
  echo "sweep: $lanes lanes, full rate up to $free beats between tuples"
done

if [ $failed -ne 0 ]; then
  echo "sweep: FAIL, $failed points without a result in $((SECONDS - start)) s"
  exit 1
fi
echo "sweep: done in $((SECONDS - start)) s"
