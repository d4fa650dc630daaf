#!/bin/bash
# ECO cones on test patches, up to the spare mapping

set -uo pipefail
test_dir=${ECO_TEST_DIR:-build/eco_test}
spare_masters=${ECO_SPARE_MASTERS:?ECO_SPARE_MASTERS must list the logic spare masters}
mkdir -p "$test_dir"
start=$SECONDS

# Run the stage's steps up to the mapping on one patch, keeping the log
cone() {
  local name=$1 patch=$2
  echo "test_eco: $name, applying $patch and mapping its cones"
  make --no-print-directory eco_cone ECO_PATCH="$patch" ECO_DIR="$test_dir/$name" > "$test_dir/$name.log" 2>&1
}

# Expect the stage to refuse a patch with the given message
expect_refusal() {
  local name=$1 patch=$2 message=$3
  if cone "$name" "$patch"; then
    tail -20 "$test_dir/$name.log"
    echo "test_eco: FAIL, the stage took $patch"
    exit 1
  fi
  grep -E "^eco (patch|source): " "$test_dir/$name.log" | grep -v "^eco source: copying"
  if ! grep -qF "$message" "$test_dir/$name.log"; then
    echo "test_eco: FAIL, the stage refused $patch, but not with: $message"
    exit 1
  fi
  echo "test_eco: $name refused"
}

# Change egress_tuser and the first-result flag
if ! cone tuser_on_total tests/eco/tuser_on_total.patch; then
  tail -20 "$test_dir/tuser_on_total.log"
  echo "test_eco: FAIL, the stage refused tests/eco/tuser_on_total.patch"
  exit 1
fi
grep "^eco patch: " "$test_dir/tuser_on_total.log"

# Check the targets that changed
found=$(grep -E "^eco patch:   (changed|added|removed) " "$test_dir/tuser_on_total.log" | sed 's/^eco patch:   //' | sort)
expected=$(printf '%s\n' 'changed cell:u_egress.product_start$_DFFE_PP_/D' 'changed port:egress_tuser' | sort)
if [ "$found" != "$expected" ]; then
  echo "test_eco: FAIL, expected these changed targets:"
  echo "$expected"
  exit 1
fi
echo "test_eco: the flag's next state and egress_tuser changed, and nothing else"

# Check that the mapped cones use the spare masters alone
mapped=$test_dir/tuser_on_total/cone_mapped.v
masters=$(grep -oE "^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+" "$mapped" | tr -d ' ' | sort | uniq -c)
if [ -z "$masters" ]; then
  echo "test_eco: FAIL, no cells in $mapped"
  exit 1
fi
echo "$masters" | sed 's/^ */test_eco:   /'
others=0
for master in $(echo "$masters" | awk '{print $2}'); do
  if [[ " $spare_masters " != *" $master "* ]]; then
    echo "test_eco: FAIL, $master in $mapped is not a spare master"
    others=$((others + 1))
  fi
done
[ $others -eq 0 ] || exit 1
echo "test_eco: the cones map onto the spare masters alone"

# Refuse a new register on the falling edge
expect_refusal falling_edge tests/eco/falling_edge.patch "eco patch: FAIL, 1 new registers that no spare flop can stand for"

# Refuse release 1.3's change, which the sources already hold
expect_refusal folded eco/egress_tuser.patch "eco source: FAIL, eco/egress_tuser.patch does not apply to the sources"

echo "test_eco: PASS in $((SECONDS - start)) s, one patch mapped onto the spares and two refused"
