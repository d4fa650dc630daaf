#!/bin/bash
# Throughput test on release 1.5's RTL, where every case must fail on its rate
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
release=${RELEASE_COMMIT:-018022f}
copy=$(realpath -m "${OLD_RTL_BUILD:-$root/build/faults_old}")
work=$copy/throughput
"$root/tests/release_rtl.sh" "$release" "$copy" || exit 1
mkdir -p "$work"

echo "throughput on the release: running the throughput test on $release"
THROUGHPUT_BUILD=$work RTL_DIR=$copy "$root/tests/throughput/run.sh" > "$work/test.log" 2>&1
status=$?
grep -v "^throughput:   " "$work/test.log" | sed 's/^/throughput on the release:   /'

# Every case must fail on its rate at both ports with its results exact
cases=0
slow=0
for log in "$work"/lanes*_*.log; do
  [ -e "$log" ] || continue
  cases=$((cases + 1))
  if grep -q "ERROR ingress: .* cycles per tuple" "$log" && grep -q "ERROR egress: .* cycles per tuple" "$log" \
    && [ "$(grep -c "ERROR" "$log")" -eq 2 ]; then
    slow=$((slow + 1))
  else
    echo "throughput on the release: $(basename "$log" .log) did not fail on its rate alone"
  fi
done

if [ $status -eq 0 ] || [ $cases -ne 12 ] || [ $slow -ne $cases ]; then
  echo "throughput on the release: FAIL, exit $status, $slow of $cases cases slow with exact results (logs in $work)"
  exit 1
fi
echo "throughput on the release: PASS, all $cases cases slow with exact results"
