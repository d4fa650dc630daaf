#!/bin/bash
# Power breakdown on a short instance table

set -uo pipefail
signoff=${1:-build/signoff/${DESIGN:-pgu}}
sram=${SRAM_MACRO:-fakeram7_64x256}
work=${POWER_DIR:-build/power}/tests/bad_total
mkdir -p "$work/power"

# Without a sign-off power figure the total is judged by the goal, so one SRAM takes 5 mW more
cp "$signoff/report.json" "$work/report.json" || { echo "power test: FAIL, no $signoff/report.json"; exit 1; }
if ! python3 -c 'import json, sys; sys.exit("power_mw" not in json.load(open(sys.argv[1])).get("figures", {}))' "$signoff/report.json"; then
  echo "power test: copying $signoff with its first SRAM 5 mW higher in power/instances.tsv"
  cp "$signoff/power/mode.sdc" "$work/power/mode.sdc" || { echo "power test: FAIL, no $signoff/power/mode.sdc"; exit 1; }
  awk -F'\t' -v OFS='\t' -v sram="$sram" '$2 == sram && !raised { $3 += 0.005; $6 += 0.005; raised = 1 } { print } END { exit !raised }' \
    "$signoff/power/instances.tsv" > "$work/power/instances.tsv" || { echo "power test: FAIL, no $sram line in $signoff/power/instances.tsv"; exit 1; }
  echo "power test: expecting a failure on the power goal"
  if python3 scripts/power_breakdown.py "$work" > "$work/run.log" 2>&1; then
    echo "power test: FAIL, the breakdown passed a total 5 mW higher"
    exit 1
  fi
  cat "$work/run.log"
  grep -q "FAIL the total of .* is over the goal" "$work/run.log" || { echo "power test: FAIL, the breakdown failed for another reason"; exit 1; }
  echo "power test: PASS"
  exit 0
fi

# Drop one SRAM from the table
echo "power test: copying $signoff with its first SRAM removed from power/instances.tsv"
awk -F'\t' -v sram="$sram" '$2 == sram && !dropped { dropped = 1; next } { print }' "$signoff/power/instances.tsv" > "$work/power/instances.tsv"
if [ "$(wc -l < "$work/power/instances.tsv")" -ne "$(($(wc -l < "$signoff/power/instances.tsv") - 1))" ]; then
  echo "power test: FAIL, no $sram line in $signoff/power/instances.tsv"
  exit 1
fi

# Expect a failure on the agreement
echo "power test: expecting a failure on the 1% agreement"
if python3 scripts/power_breakdown.py "$work" > "$work/run.log" 2>&1; then
  echo "power test: FAIL, the breakdown passed a total one SRAM short"
  exit 1
fi
cat "$work/run.log"
grep -q "FAIL the total is .* off the sign-off figure" "$work/run.log" || { echo "power test: FAIL, the breakdown failed for another reason"; exit 1; }
echo "power test: PASS"
