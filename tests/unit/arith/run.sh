#!/usr/bin/env bash
# Arithmetic unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ARITH_BUILD:-$root/build/arith}
simulator=${ARITH_SIM:-}
seed=${SEED:-1}
corrupt=${CORRUPT:-0}
threads=${THREADS:-2}
failures=0

cd "$root" || exit 1
mkdir -p "$build"

# Compute the expected values, with one of them wrong when CORRUPT=1 to show that the checks fail
vector_options="--out $build/vectors --seed $seed"
if [ "$corrupt" = 1 ]; then
  vector_options="$vector_options --corrupt"
fi
echo "run: writing vectors (seed $seed)"
if ! python3 tests/unit/arith/make_vectors.py $vector_options; then
  echo "FAIL: vector generation"
  exit 1
fi

# Build and run one testbench, pass on a PASS line and no FAIL line
run_bench() {
  local name=$1
  local top=$2
  local list=$3
  shift 3
  local log=$build/$name.log
  echo "run: $name"
  if [ -z "$simulator" ]; then
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -j "$threads" \
        -f "$list" --top "$top" -Mdir "$build/obj_$name" -o "$top" "$@" > "$build/$name.build.log" 2>&1; then
      echo "run: $name failed to build, see $build/$name.build.log"
      failures=$((failures + 1))
      return
    fi
    timeout 600 "$build/obj_$name/$top" "+vectors=$build/vectors" > "$log" 2>&1
  else
    timeout 600 $simulator -f "$list" --top "$top" "+vectors=$build/vectors" "$@" > "$log" 2>&1
  fi
  local status=$?
  grep -E "^(modmul|carry)" "$log" | tail -n 12
  if [ $status -ne 0 ] || ! grep -qx "PASS" "$log" || grep -qx "FAIL" "$log"; then
    echo "run: $name FAILED (exit $status), see $log"
    failures=$((failures + 1))
  else
    echo "run: $name passed"
  fi
}

run_bench modmul pgu_modmul_tb tests/unit/arith/modmul.f
for lanes in 2 3 4 5; do
  run_bench "carry_$lanes" pgu_carry_tb tests/unit/arith/carry.f "-GLANES=$lanes"
done

if [ $failures -eq 0 ]; then
  echo "PASS: arithmetic unit tests"
  exit 0
fi
echo "FAIL: $failures arithmetic unit test(s)"
exit 1
