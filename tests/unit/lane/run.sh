#!/usr/bin/env bash
# Lane unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
source "$root/tests/design.sh" || exit 1
build=${LANE_BUILD:-$root/$design_build/lane}
simulator=${LANE_SIM:-}
threads=${THREADS:-2}
failures=0

cd "$root" || exit 1
mkdir -p "$build"

# List the lane's files, with the derivative's added RTL files and its SRAM models in place of the unit's
list=tests/unit/lane/lane.f
if [ "$design" != pgu ]; then
  list=$build/lane.f
  added=$(comm -13 <(design_list "$root/design.json" files | sort) <(design_list "$design_file" files | sort))
  awk -v added="$added" -v models="${design_models[*]}" '
    /^tb\/models\/fakeram/ { count = split(models, model, " "); for (i = 1; i <= count; i++) print model[i]; next }
    { print }
    $0 == "rtl/pgu_sram.sv" { count = split(added, file, "\n"); for (i = 1; i <= count; i++) print file[i] }' \
    tests/unit/lane/lane.f > "$list"
  echo "run: $design, files in $list, defines ${design_defines[*]}"
fi

# Build one Verilator binary for a lane count, lane index and file list
build_bench() {
  local name=$1
  local list=$2
  shift 2
  echo "run: building $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" "${design_defines[@]/#/-D}" \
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
    timeout 600 $simulator "${design_defines[@]/#/-D}" -f "$list" --top pgu_lane_tb "$@" > "$log" 2>&1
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
  build_bench base "$list"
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
    if build_bench "lanes$lanes" "$list" -GLANES=$lanes -GLANE_INDEX=$index; then
      run_case "lanes$lanes.freeze" pass +seed=7 +freeze=1
      run_case "lanes$lanes.late_factor" pass +seed=8 +factor_delay=1
      run_case "lanes$lanes.groups" pass +seed=14 +freeze=2 +decoy_groups=1
    fi
  done
  if build_bench lane3of4 "$list" -GLANE_INDEX=3; then
    run_case lane3of4.freeze pass +seed=9 +freeze=1 +bus_latency=4
  fi

  # Multiplier latencies at both ends of the range, with a plain model
  for latency in 4 8; do
    mkdir -p "$build/latency$latency"
    sed "s/MUL_LATENCY = [0-9]*;/MUL_LATENCY = $latency;/" rtl/pgu_pkg.sv > "$build/latency$latency/pgu_pkg.sv"
    sed -e "s#^rtl/pgu_pkg.sv#$build/latency$latency/pgu_pkg.sv#" \
        -e "s#^rtl/pgu_modmul.sv#tests/unit/lane/pgu_modmul_latency.sv#" \
        "$list" > "$build/latency$latency/lane.f"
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
