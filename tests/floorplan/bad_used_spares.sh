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

# Take the cases' cells and nets from the patch and the base
# The first gate of the patch and its first input, its group's tie net in the base, a free NAND2 spare of the
# same unit and its tie group, the first new net, and the register with its spare flop if the patch has one.
used_cell=$(awk '$1 == "cell" { print $2; exit }' "$patch")
used_master=$(awk '$1 == "cell" { print $3; exit }' "$patch")
used_pin=$(awk -v cell="$used_cell" '$1 == "connect" && $2 == cell && $3 != "Y" { print $3; exit }' "$patch")
used_tie=$(awk -v token="( $used_cell $used_pin )" '/^NETS / { inside = 1 } inside && /^    - / { net = $2 }
  inside && index($0, token) { print net; exit }' "$base")
unit=$(echo "$used_cell" | cut -d_ -f2)
free_cell=$(awk -v unit="$unit" '$1 == "-" && $2 ~ "^spare_" unit "_[0-9]+_[0-9]+_nand2x1_[0-9]+$" { print $2 }' "$base" \
  | grep -vxF -f <(awk '$1 == "cell" || $1 == "register" { print ($1 == "cell") ? $2 : $3 }' "$patch") | head -1)
free_group=${free_cell%_nand2x1_*}
new_net=$(grep -oE "eco_net_[0-9]+" "$patch" | head -1)
register=$(awk '$1 == "register" { print $2; exit }' "$patch")
register_spare=$(awk '$1 == "register" { print $3; exit }' "$patch")
for value in used_cell used_master used_pin used_tie free_cell new_net; do
  [ -n "${!value}" ] || { echo "bad_used_spares: FAIL, no $value found in $patch and $base"; exit 1; }
done
wrong_master=XOR2x2_ASAP7_75t_R
[ "$used_master" = "$wrong_master" ] && wrong_master=INVx1_ASAP7_75t_R
cases=0

# Put a used gate's input back on its tie
echo "bad_used_spares: moving $used_cell $used_pin back to $used_tie"
move_pin "$used_cell" "$used_pin" "$used_tie" \
  || { echo "bad_used_spares: FAIL, could not move the pin in $good"; exit 1; }
expect_fault tie_back "$bad" "$patch" "used: $used_cell $used_pin is still on the tie net $used_tie"
cases=$((cases + 1))

# Take a free gate's input off its tie
echo "bad_used_spares: moving $free_cell A from its tie to $new_net"
move_pin "$free_cell" A "$new_net" \
  || { echo "bad_used_spares: FAIL, could not move the pin in $good"; exit 1; }
expect_fault free_off_tie "$bad" "$patch" "wiring: $free_cell A is on $new_net, not on a tie of $free_group"
cases=$((cases + 1))

# Open the used flop's scan input
if [ -n "$register" ]; then
  echo "bad_used_spares: opening the SI pin of $register"
  move_pin "$register" SI \
    || { echo "bad_used_spares: FAIL, could not open the pin in $good"; exit 1; }
  expect_fault off_chain "$bad" "$patch" "scan: $register_spare is not on a scan chain"
  cases=$((cases + 1))
fi

# Move a used gate one site east
echo "bad_used_spares: moving $used_cell one site east"
awk -v cell="$used_cell" '$1 == "-" && $2 == cell && $5 == "FIXED" { $7 += 54; moved++ }
  { print }
  END { exit moved != 1 }' "$good" > "$bad" \
  || { echo "bad_used_spares: FAIL, could not move the cell in $good"; exit 1; }
expect_fault moved "$bad" "$patch" "place: $used_cell is $used_master FIXED at"
cases=$((cases + 1))

# Name a spare that the layout leaves on its ties
echo "bad_used_spares: naming $free_cell in the patch"
{ cat "$patch"; echo "cell $free_cell NAND2x1_ASAP7_75t_R"; } > "$bad_patch"
expect_fault unused_in_patch "$good" "$bad_patch" "used: $free_cell A is still on the tie net"
cases=$((cases + 1))

# Give a used gate another master in the patch
echo "bad_used_spares: calling $used_cell a $wrong_master in the patch"
awk -v cell="$used_cell" -v master="$wrong_master" '$1 == "cell" && $2 == cell { $3 = master } { print }' "$patch" > "$bad_patch"
expect_fault wrong_master "$good" "$bad_patch" "used: $used_cell is $used_master, not $wrong_master as in the patch"
cases=$((cases + 1))

# Give the register a name that the layout does not have
if [ -n "$register" ]; then
  echo "bad_used_spares: renaming the register in the patch to ${register}_renamed"
  awk -v register="$register" '$1 == "register" && $2 == register { $2 = register "_renamed" } { print }' "$patch" > "$bad_patch"
  expect_fault missing "$good" "$bad_patch" "used: $register_spare is missing from the layout or as ${register}_renamed"
  cases=$((cases + 1))
fi

rm -f "$bad"
echo "bad_used_spares: PASS, the check refused all $cases faulty cases"
