#!/bin/bash
# Planted faults in the deep SRAM model
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
model=tb/models/fakeram7_256x256.sv
build=build/sram_model/faults
cd "$root" || exit 1
rm -rf "$build"
mkdir -p "$build"

# One sed program per fault, and the words of the check that must report it
faults=(
  "ored_write#s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/#was written"
  "read_on_write#s/^( *)memory\[addr_in\] <= wd_in;/&\n\1rd_out <= memory[addr_in];/#WRITE at word"
  "read_with_ce_low#s/^( *)if \(ce_in\) begin/\1if (!ce_in) begin\n\1  rd_out <= memory[addr_in];\n\1end\n&/#GATED_EDGE at word"
  "write_with_ce_low#s/^( *)if \(ce_in\) begin/\1if (!ce_in \&\& we_in) begin\n\1  memory[addr_in] <= wd_in;\n\1end\n&/#read of word"
  "dropped_address#s/memory\[addr_in\]/memory[addr_in[5:0]]/g#read of word"
  "half_write#s/memory\[addr_in\] <= wd_in;/memory[addr_in][127:0] <= wd_in[127:0];/#was written"
  "narrow_address#s/logic \[7:0\]   addr_in/logic [6:0]   addr_in/#addr_in: model input of 7 bits"
)

# Pass the clean model first
failed=0
echo "bad model: clean $model"
if ! SRAM_MODEL_BUILD=$build/clean tests/sram_model/run.sh "$model" > "$build/clean.log" 2>&1; then
  tail -n 5 "$build/clean.log" | sed 's/^/bad model:   /'
  echo "bad model: the clean model fails"
  failed=1
fi

# Plant each fault in its own copy, which must fail for that fault's reason
for fault in "${faults[@]}"; do
  IFS='#' read -r name program reason <<< "$fault"
  mkdir -p "$build/$name"
  copy=$build/$name/fakeram7_256x256.sv
  sed -E --sandbox "$program" "$model" > "$copy"
  if cmp -s "$model" "$copy"; then
    echo "bad model: $name: the fault was not planted"
    failed=1
    continue
  fi
  if SRAM_MODEL_BUILD=$build/$name/run tests/sram_model/run.sh "$copy" > "$build/$name.log" 2>&1; then
    echo "bad model: $name: NOT CAUGHT (log in $build/$name.log)"
    failed=1
  elif ! grep -qF "$reason" "$build/$name.log"; then
    echo "bad model: $name: failed, but without \"$reason\" (log in $build/$name.log)"
    failed=1
  else
    echo "bad model: $name: caught, the check reports \"$reason\""
  fi
done

# Fail on a missing kit
echo "bad model: no kit views"
mkdir -p "$build/empty_kit"
if PLATFORM_DIR=$build/empty_kit SRAM_MODEL_BUILD=$build/no_kit tests/sram_model/run.sh "$model" > "$build/no_kit.log" 2>&1 \
    || ! grep -q "no .*$build/empty_kit/lef/fakeram7_256x256.lef" "$build/no_kit.log"; then
  echo "bad model: no kit views: NOT CAUGHT (log in $build/no_kit.log)"
  failed=1
else
  echo "bad model: no kit views: caught"
fi

if [ $failed -ne 0 ]; then
  echo "bad model: FAIL"
  exit 1
fi
echo "bad model: PASS, ${#faults[@]} faults and a missing kit caught"
