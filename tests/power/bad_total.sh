#!/bin/bash
# Power breakdown on a short instance table

set -uo pipefail
signoff=${1:-build/signoff/pgu}
work=${POWER_DIR:-build/power}/tests/bad_total
mkdir -p "$work/power"

# Drop one SRAM from the table
echo "power test: copying $signoff with its first SRAM removed from power/instances.tsv"
cp "$signoff/report.json" "$work/report.json" || { echo "power test: FAIL, no $signoff/report.json"; exit 1; }
awk -F'\t' '$2 == "fakeram7_64x256" && !dropped { dropped = 1; next } { print }' "$signoff/power/instances.tsv" > "$work/power/instances.tsv"
if [ "$(wc -l < "$work/power/instances.tsv")" -ne "$(($(wc -l < "$signoff/power/instances.tsv") - 1))" ]; then
  echo "power test: FAIL, no SRAM line in $signoff/power/instances.tsv"
  exit 1
fi

# Expect a failure on the agreement
echo "power test: expecting a failure on the 1% agreement"
if python3 scripts/power_breakdown.py "$work" > "$work/run.log" 2>&1; then
  echo "power test: FAIL, the breakdown passed a total 2% short"
  exit 1
fi
cat "$work/run.log"
grep -q "FAIL the total is .* off the sign-off figure" "$work/run.log" || { echo "power test: FAIL, the breakdown failed for another reason"; exit 1; }
echo "power test: PASS"
