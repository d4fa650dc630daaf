#!/bin/bash
# Pin plan check on a plan edited by hand
#
# Swaps the positions of ingress_tdata[3] and ingress_tdata[5] in a copy of the committed pin plan, and expects
# the generator's check to fail with a diff.

set -uo pipefail
bad_dir=${FLOW_DIR:-build/flow}/tests
bad=$bad_dir/bad_plan.csv
mkdir -p "$bad_dir"

# Swap the positions of two data pins
echo "bad_plan: swapping the positions of ingress_tdata[3] and [5] in a copy of flow/pin_plan.csv"
awk -F, -v OFS=, '
  { line[NR] = $0 }
  $1 == "ingress_tdata[3]" { three = NR }
  $1 == "ingress_tdata[5]" { five = NR }
  END {
    if (!three || !five) exit 1
    split(line[three], a, ","); split(line[five], b, ",")
    line[three] = a[1] "," a[2] "," a[3] "," b[4]
    line[five] = b[1] "," b[2] "," b[3] "," a[4]
    for (i = 1; i <= NR; i++) print line[i]
  }
' flow/pin_plan.csv > "$bad" || { echo "bad_plan: FAIL, no ingress_tdata[3] and [5] in flow/pin_plan.csv"; exit 1; }

# Expect the check to refuse it
python3 scripts/pin_plan.py --check --plan "$bad" > "$bad_dir/bad_plan.log" 2>&1
status=$?
cat "$bad_dir/bad_plan.log"
if [ $status -eq 0 ]; then
  echo "bad_plan: FAIL, the check passed a plan edited by hand"
  exit 1
fi
if ! grep -q "^-ingress_tdata\[3\]" "$bad_dir/bad_plan.log"; then
  echo "bad_plan: FAIL, the check failed without a diff of ingress_tdata[3]"
  exit 1
fi
echo "bad_plan: PASS, the check refused the edited plan"
