#!/usr/bin/env bash
# Port unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

simulator=${SIM:-verilator}
lanes=${LANES:-4}
files=${PORTS_FILES:-tests/unit/ports/files.f}
build=${PORTS_BUILD:-build/ports/unit}

echo "ports unit test: simulator '$simulator', LANES=$lanes"

# Build and run with Verilator, or hand the file list to another simulator
mkdir -p "$build"
if [ "$simulator" = verilator ]; then
  echo "ports unit test: building in $build"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ports_tb -GLANES="$lanes" -f "$files" --Mdir "$build/lanes$lanes" -o ports_tb > "$build/build.log" 2>&1 \
    || { cat "$build/build.log"; exit 1; }
  "$build/lanes$lanes/ports_tb" ${PORTS_ARGS:-} | tee "$build/run.log"
else
  $simulator -f "$files" --top ports_tb --timescale 1ns/1ps -GLANES="$lanes" | tee "$build/run.log"
fi

# A run passes only on its own pass line
tail -n 20 "$build/run.log" | grep -q "ports unit test: PASS" || exit 1
