#!/bin/bash
# SRAM models against the kit's views
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tools=$(realpath "${TOOLS_MK:-$root/tools/tools.mk}")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
build=${SRAM_MODEL_BUILD:-build/sram_model}
cycles=${SRAM_MODEL_CYCLES:-40000}
seed=${SRAM_MODEL_SEED:-1}
models=()
for model in "$@"; do
  models+=("$(realpath -ms "$model")")
done
[ ${#models[@]} -ne 0 ] || models=("$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/fakeram7_256x256.sv")
cd "$root" || exit 1

# Take the simulator command for one model from the tool settings
sim_command() {
  make --no-print-directory -s -f "$tools" \
    --eval "print-command: ; @echo \$(call sim_run,$1,sram_model_tb) \$(call sim_threads,1) \$(call sim_define,ADDRESS_BITS,$2) \$(call sim_define,MODEL,$3) \$(call sim_define,KIT_MODEL,kit_$3)" \
    print-command
}

# Copy the kit's behavioural model with a plain write, as its write ORs into the old word
copy_kit_model() {
  local name=$1 words=$2 bits=$3 address_bits=$4 copy=$5
  local source=$platform/verilog/$name.v
  local template=""
  if [ ! -f "$source" ]; then
    template=$(ls "$platform"/verilog/fakeram7_*x"$bits".v 2>/dev/null | head -n 1)
    if [ -z "$template" ]; then
      echo "sram model: $name: no behavioural model in $platform/verilog"
      return 1
    fi
    echo "sram model: $name: note: the kit has only a black box of $name, so $(basename "$template") is taken with $words words"
    source=$template
  fi
  sed -E \
    -e "s/^module fakeram7_[0-9]+x[0-9]+\b/module kit_$name/" \
    -e "s/(parameter WORD_DEPTH = )[0-9]+;/\1$words;/" \
    -e "s/(parameter ADDR_WIDTH = )[0-9]+;/\1$address_bits;/" \
    -e 's/mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);/mem[addr_in] <= wd_in;/' \
    "$source" > "$copy"
  if ! grep -q "^module kit_$name\b" "$copy" || ! grep -q "mem\[addr_in\] <= wd_in;" "$copy" \
      || ! grep -q "parameter WORD_DEPTH = $words;" "$copy" || ! grep -q "parameter ADDR_WIDTH = $address_bits;" "$copy" \
      || grep -q "| (mem\[addr_in\])" "$copy"; then
    echo "sram model: $name: $(basename "$source") is not the write and header that this check corrects"
    return 1
  fi
  echo "sram model: $name: kit model $(basename "$source"), ORed write corrected, in $copy"
}

# Check one model: its ports, then a random run beside the kit's model
check_model() {
  local file=$1
  local name
  name=$(basename "$file" .sv)
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"

  if [[ ! $name =~ ^fakeram7_([0-9]+)x([0-9]+)$ ]]; then
    echo "sram model: $file is not named for a kit macro"
    return 1
  fi
  local words=${BASH_REMATCH[1]} bits=${BASH_REMATCH[2]}
  local address_bits
  address_bits=$(awk -v w="$words" 'BEGIN { print int(log(w) / log(2) + 0.5) }')

  # Find the kit's views
  local view missing=0
  for view in "$platform/lef/$name.lef" "$platform/lib/NLDM/$name.lib"; do
    if [ ! -f "$view" ]; then
      echo "sram model: $name: no $view"
      missing=1
    fi
  done
  [ -f "$file" ] || { echo "sram model: $name: no model $file"; missing=1; }
  [ $missing -eq 0 ] || return 1
  copy_kit_model "$name" "$words" "$bits" "$address_bits" "$work/kit_$name.v" || return 1

  # Compare the ports with the LEF, the Liberty and the kit's Verilog header
  local header=$platform/verilog/$name.v
  [ -f "$header" ] || header=$platform/verilog/$name.sv
  local result=0
  python3 tests/sram_model/ports.py "$file" "$platform/lef/$name.lef" "$platform/lib/NLDM/$name.lib" "$header" \
    | sed 's/^/sram model: /' || result=1

  # Simulate the two models side by side
  {
    echo "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
    echo "$root/rtl/pgu_clock_gate.sv"
    echo "$file"
    echo "$work/kit_$name.v"
    echo "$root/tests/sram_model/sram_model_tb.sv"
  } > "$work/files.f"
  local command
  command=$(sim_command "$work/files.f" "$address_bits" "$name")
  if [ -z "$command" ]; then
    echo "sram model: $tools gives no simulator command"
    return 1
  fi
  echo "sram model: $name: simulating $cycles cycles, seed $seed"
  local status=0
  timeout 600 $command +seed="$seed" +cycles="$cycles" > "$work/sim.log" 2>&1 || status=$?
  grep -E "^(sram_model_tb|note):" "$work/sim.log" | sed "s/^/sram model: $name: /"
  if [ $status -ne 0 ] || ! grep -q "^sram_model_tb: PASS" "$work/sim.log" \
      || grep -qiE "error|warning: ce_in" "$work/sim.log"; then
    grep -iE "error|warning" "$work/sim.log" | head -n 5 | sed "s/^/sram model: $name:   /"
    echo "sram model: $name: simulation failed (exit $status, log in $work/sim.log)"
    result=1
  fi
  return $result
}

# Check every model and give each its verdict
start=$SECONDS
failed=0
verdicts=()
for model in "${models[@]}"; do
  name=$(basename "$model" .sv)
  if check_model "$model"; then
    verdicts+=("sram model: $name: PASS")
  else
    verdicts+=("sram model: $name: FAIL")
    failed=1
  fi
done
printf '%s\n' "${verdicts[@]}"
echo "sram model: ${#models[@]} models in $((SECONDS - start)) s"
exit $failed
