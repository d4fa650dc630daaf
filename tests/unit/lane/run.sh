#!/usr/bin/env bash
# Lane unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane}
simulator=${LANE_SIM:-}
threads=${THREADS:-2}
failures=0

cd "$root" || exit 1
mkdir -p "$build"

# Build one Verilator binary for a lane count, lane index and file list
build_bench() {
  local name=$1
  local list=$2
  shift 2
  echo "run: building $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -f "$list" --top pgu_lane_tb -Mdir "$build/obj_$name" -o pgu_lane_tb "$@" \
      > "$build/$name.build.log" 2>&1; then
    echo "run: $name failed to build, see $build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run one case and pass on a PASS line with no error
run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log="$build/$name.log"
  if [ -z "$simulator" ]; then
    timeout 300 "$build/obj_${name%%.*}/pgu_lane_tb" "$@" > "$log" 2>&1
  else
    timeout 600 $simulator -f tests/unit/lane/lane.f --top pgu_lane_tb "$@" > "$log" 2>&1
  fi
  local status=$?
  grep -E "lane_tb: .*(ERROR|FAIL|results \()|Assertion failed" "$log" | head -n 3
  local passed=0
  if [ $status -eq 0 ] && grep -q "lane_tb: PASS" "$log" && ! grep -qE "ERROR|%Error|Assertion failed" "$log"; then
    passed=1
  fi
  if [ "$expect" = pass ] && [ $passed = 1 ]; then
    echo "run: $name passed"
  elif [ "$expect" = fail ] && [ $passed = 0 ]; then
    echo "run: $name failed as it must"
  else
    echo "run: $name gave the wrong verdict (expected $expect, exit $status), see $log"
    failures=$((failures + 1))
  fi
}

# Four lanes, lane 0, with the project's multiplier
if [ -z "$simulator" ]; then
  build_bench base tests/unit/lane/lane.f
fi
run_case base.seed1 pass +seed=1
run_case base.freeze pass +seed=2 +freeze=1
run_case base.late_factor pass +seed=3 +factor_delay=1 +bus_latency=1
run_case base.early_factor pass +seed=4 +factor_delay=2 +bus_latency=5 +freeze=1
run_case base.slow_bus pass +seed=5 +bus_latency=8 +freeze=1

# Word groups for other lanes are ignored, a freeze inside the groups loses none
run_case base.decoy_groups pass +seed=11 +decoy_groups=1 +freeze=1
run_case base.group_freeze pass +seed=12 +freeze=2 +bus_latency=3

# The same decoys under the lane's own index must corrupt its results
run_case base.own_decoys fail +seed=13 +decoy_groups=2

# A factor after the deadline must trip the lane's assertion
run_case base.missed_deadline fail +seed=6 +factor_delay=3

if [ -n "$simulator" ]; then
  echo "run: other lane counts and multiplier latencies need Verilator, skipped"
else
  # Other lane counts, the last lane of each
  for lanes in 2 3 5; do
    index=$((lanes - 1))
    if build_bench "lanes$lanes" tests/unit/lane/lane.f -GLANES=$lanes -GLANE_INDEX=$index; then
      run_case "lanes$lanes.freeze" pass +seed=7 +freeze=1
      run_case "lanes$lanes.late_factor" pass +seed=8 +factor_delay=1
      run_case "lanes$lanes.groups" pass +seed=14 +freeze=2 +decoy_groups=1
    fi
  done
  if build_bench lane3of4 tests/unit/lane/lane.f -GLANE_INDEX=3; then
    run_case lane3of4.freeze pass +seed=9 +freeze=1 +bus_latency=4
  fi

  # Multiplier latencies at both ends of the range, with a plain model
  for latency in 4 8; do
    mkdir -p "$build/latency$latency"
    sed "s/MUL_LATENCY = [0-9]*;/MUL_LATENCY = $latency;/" rtl/pgu_pkg.sv > "$build/latency$latency/pgu_pkg.sv"
    sed -e "s#^rtl/pgu_pkg.sv#$build/latency$latency/pgu_pkg.sv#" \
        -e "s#^rtl/pgu_modmul.sv#tests/unit/lane/pgu_modmul_latency.sv#" \
        tests/unit/lane/lane.f > "$build/latency$latency/lane.f"
    if build_bench "latency$latency" "$build/latency$latency/lane.f"; then
      run_case "latency$latency.freeze" pass +seed=10 +freeze=1
    fi
  done
fi

if [ $failures -eq 0 ]; then
  echo "PASS: lane unit tests"
  exit 0
fi
echo "FAIL: $failures lane unit test(s)"
exit 1
