#!/bin/bash
# Testbench at other lane counts
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tools=$(realpath "${TOOLS_MK:-$root/tools/tools.mk}")
source "$root/tests/design.sh" || exit 1
work=$root/$design_build/bench/lanes
jobs=${BENCH_JOBS:-4}
counts=("$@")
[ ${#counts[@]} -ne 0 ] || counts=(2 3 5)
mkdir -p "$work"
cd "$root" || exit 1

# Take the bench's own runs: short products, throttling, stalls, resets and the sustained workload
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design_file")
if [ ${#runs[@]} -eq 0 ]; then
  echo "lanes: no bench runs in $design_name"
  exit 1
fi

# List the bench, models and design files
{
  echo "$root/tb/pgu_ref_pkg.sv"
  echo "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  printf '%s\n' "${design_models[@]}"
  design_rtl "$root"
  echo "$root/tb/pgu_tb.sv"
} > "$work/design.f"

# Take the simulator command for one lane count from the tool settings
sim_command() {
  make --no-print-directory -s -f "$tools" \
    --eval "print-command: ; @echo \$(call sim_run,$work/design.f,pgu_tb) \$(call sim_threads,1) \$(call sim_define,PGU_LANES,$1)$(design_sim_defines)" \
    print-command
}

# Run one case and print its verdict when it ends
run_case() {
  local lanes=$1 plusargs=$2 command=$3
  local name="lanes $lanes, ${plusargs//+/}"
  local log="$work/lanes${lanes}_${plusargs//[^a-z0-9]/_}.log"
  local start=$SECONDS status=0 verdict figure expected
  timeout 600 $command $plusargs +period_ns=0.709 > "$log" 2>&1 || status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  figure=$(sed -nE 's/^FIGURE cycles_per_tuple ([0-9.]+)$/\1/p' "$log")
  expected=$(sed -nE 's/.* ([0-9.]+) cycles per tuple expected$/\1/p' "$log")
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "ERROR" "$log"; then
    echo "lanes: $name: PASS in $((SECONDS - start)) s${figure:+, $figure cycles per tuple ($expected expected)}"
    echo "PASS $lanes $figure" > "$log.verdict"
  else
    echo "lanes: $name: FAIL in $((SECONDS - start)) s (exit $status, ${verdict:-no verdict}), see $log"
    grep -m 3 -i "error" "$log" | sed 's/^/lanes:   /'
    echo "FAIL $lanes" > "$log.verdict"
  fi
}

# Run every case, at most the given number at once
echo "lanes: $design, ${#runs[@]} runs at each of ${counts[*]} lanes, $jobs at a time"
start=$SECONDS
rm -f "$work"/*.verdict
for lanes in "${counts[@]}"; do
  command=$(sim_command "$lanes")
  if [ -z "$command" ]; then
    echo "lanes: $tools gives no simulator command"
    exit 1
  fi
  for plusargs in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_case "$lanes" "$plusargs" "$command" &
  done
done
wait

# Count the verdicts, as a missing one is a failure
passed=$(cat "$work"/*.verdict 2>/dev/null | grep -c "^PASS")
total=$((${#runs[@]} * ${#counts[@]}))
missing=0

# Report the sustained rate of each lane count, which must have been measured
for lanes in "${counts[@]}"; do
  figure=$(awk -v lanes="$lanes" '$1 == "PASS" && $2 == lanes && $3 != "" { print $3 }' "$work"/*.verdict 2>/dev/null)
  expected=$(awk -v lanes="$lanes" 'BEGIN { printf "%.3f", 40 / lanes }')
  if [ -z "$figure" ]; then
    echo "lanes: $lanes lanes: no cycles per tuple measured, $expected expected"
    missing=$((missing + 1))
  else
    echo "lanes: $lanes lanes: $figure cycles per tuple measured, $expected expected"
  fi
done

if [ "$passed" -ne "$total" ] || [ "$missing" -ne 0 ]; then
  echo "lanes: FAIL, $((total - passed)) of $total runs failed, $missing lane counts without a rate, in $((SECONDS - start)) s (logs in $work)"
  exit 1
fi
echo "lanes: PASS, $total runs in $((SECONDS - start)) s"
