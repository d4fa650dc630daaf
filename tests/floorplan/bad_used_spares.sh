#!/bin/bash
# Spare check on metal-only ECO layouts and patches with faults

set -uo pipefail
good=${1:-${ECO_DIR:-build/eco}/flow/eco_spare.def}
patch=${2:-${ECO_DIR:-build/eco}/patch.txt}
base=${3:-${FLOW_DIR:-build/flow}/eco_route.def}
bad_dir=${ECO_DIR:-build/eco}/tests
bad=$bad_dir/bad_used_spares.def
bad_patch=$bad_dir/bad_used_spares.txt
mkdir -p "$bad_dir"
for file in "$good" "$patch" "$base"; do
  [ -f "$file" ] || { echo "bad_used_spares: FAIL, no $file"; exit 1; }
done

# Check a layout against a patch, keeping the log
check() {
  python3 scripts/spare_map.py "$1" --used "$2" --base "$base" > "$bad_dir/$3.log" 2>&1
}

# Move one pin to another net in the good layout, or leave it open when no net is given
move_pin() {
  awk -v token=" ( $1 $2 )" -v pin="( $1 $2 ) " -v target="${3:+    - $3 }" '
    /^NETS / { inside = 1 }
    /^END NETS/ { inside = 0 }
    inside && (at = index($0, token)) > 0 {
      $0 = substr($0, 1, at - 1) substr($0, at + length(token))
      removed++
    }
    inside && target != "" && index($0, target) == 1 {
      $0 = target pin substr($0, length(target) + 1)
      added++
    }
    { print }
    END { exit !(removed == 1 && (target == "" || added == 1)) }' "$good" > "$bad"
}

# Expect the check to refuse a case with the given fault
expect_fault() {
  local name=$1 layout=$2 patch_file=$3 fault=$4
  if check "$layout" "$patch_file" "$name"; then
    cat "$bad_dir/$name.log"
    echo "bad_used_spares: FAIL, the check passed the case $name"
    exit 1
  fi
  grep -E "^check_spares: (FAIL|  )" "$bad_dir/$name.log"
  if ! grep -qF "check_spares:   $fault" "$bad_dir/$name.log"; then
    echo "bad_used_spares: FAIL, the check failed on $name, but not with: $fault"
    exit 1
  fi
  echo "bad_used_spares: $name refused"
}

# Pass the layout as built
echo "bad_used_spares: checking $good with $patch"
if ! check "$good" "$patch" good_used_spares; then
  cat "$bad_dir/good_used_spares.log"
  echo "bad_used_spares: FAIL, the check refused the layout as built"
  exit 1
fi
grep "^check_spares: PASS" "$bad_dir/good_used_spares.log"

# Put a used gate's input back on its tie
echo "bad_used_spares: moving spare_egress_0_2_nor2x1_0 B back to spare_egress_0_2_low0"
move_pin spare_egress_0_2_nor2x1_0 B spare_egress_0_2_low0 \
  || { echo "bad_used_spares: FAIL, could not move the pin in $good"; exit 1; }
expect_fault tie_back "$bad" "$patch" "used: spare_egress_0_2_nor2x1_0 B is still on the tie net spare_egress_0_2_low0"

# Take a free gate's input off its tie
echo "bad_used_spares: moving spare_egress_0_2_nand2x1_0 A from its tie to eco_net_3"
move_pin spare_egress_0_2_nand2x1_0 A eco_net_3 \
  || { echo "bad_used_spares: FAIL, could not move the pin in $good"; exit 1; }
expect_fault free_off_tie "$bad" "$patch" "wiring: spare_egress_0_2_nand2x1_0 A is on eco_net_3, not on a tie of spare_egress_0_2"

# Open the used flop's scan input
echo "bad_used_spares: opening the SI pin of u_egress.product_start\$_DFFE_PP_"
move_pin 'u_egress.product_start$_DFFE_PP_' SI \
  || { echo "bad_used_spares: FAIL, could not open the pin in $good"; exit 1; }
expect_fault off_chain "$bad" "$patch" "scan: spare_egress_0_2_sdfhx1_0 is not on a scan chain"

# Move a used gate one site east
echo "bad_used_spares: moving spare_egress_0_3_and2x2_0 one site east"
awk '/^    - spare_egress_0_3_and2x2_0 / && $5 == "FIXED" { $7 += 54; moved++ }
  { print }
  END { exit moved != 1 }' "$good" > "$bad" \
  || { echo "bad_used_spares: FAIL, could not move the cell in $good"; exit 1; }
expect_fault moved "$bad" "$patch" "place: spare_egress_0_3_and2x2_0 is AND2x2_ASAP7_75t_R FIXED at 649.674 76.140 N, in the base AND2x2_ASAP7_75t_R FIXED at 649.620 76.140 N"

# Name a spare that the layout leaves on its ties
echo "bad_used_spares: naming spare_egress_0_2_nand2x1_1 in the patch"
{ cat "$patch"; echo "cell spare_egress_0_2_nand2x1_1 NAND2x1_ASAP7_75t_R"; } > "$bad_patch"
expect_fault unused_in_patch "$good" "$bad_patch" "used: spare_egress_0_2_nand2x1_1 A is still on the tie net spare_egress_0_2_low0"

# Give a used gate another master in the patch
echo "bad_used_spares: calling spare_egress_0_2_invx1_0 an INVx2 in the patch"
sed 's/^cell spare_egress_0_2_invx1_0 INVx1_ASAP7_75t_R$/cell spare_egress_0_2_invx1_0 INVx2_ASAP7_75t_R/' "$patch" > "$bad_patch"
expect_fault wrong_master "$good" "$bad_patch" "used: spare_egress_0_2_invx1_0 is INVx1_ASAP7_75t_R, not INVx2_ASAP7_75t_R as in the patch"

# Give the register a name that the layout does not have
echo "bad_used_spares: renaming the register in the patch to u_egress.product_stop"
sed 's/^register u_egress.product_start\$_DFFE_PP_ /register u_egress.product_stop /' "$patch" > "$bad_patch"
expect_fault missing "$good" "$bad_patch" "used: spare_egress_0_2_sdfhx1_0 is missing from the layout or as u_egress.product_stop"

rm -f "$bad"
echo "bad_used_spares: PASS, the check refused all 7 faulty cases"
