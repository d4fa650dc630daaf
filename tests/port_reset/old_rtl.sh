#!/bin/bash
# Port reset test on release 1.5's RTL, where every case but some random starts must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
release=${RELEASE_COMMIT:-018022f}
copy=$(realpath -m "${OLD_RTL_BUILD:-$root/build/faults_old}")
work=$copy/port_reset
"$root/tests/release_rtl.sh" "$release" "$copy" || exit 1
mkdir -p "$work"

echo "port reset on the release: running the port reset test on $release"
RTL_DIR=$copy PORT_RESET_BUILD=$work "$root/tests/port_reset/run.sh" > "$work/test.log" 2>&1
status=$?
grep -v "^port reset:   " "$work/test.log" | sed 's/^/port reset on the release:   /'

# Each fixed case must fail on its own fault, and at least one random start on the egress
missing=0
expect() {
  local log=$work/$1.log pattern=$2
  if grep -q "ERROR $pattern" "$log" 2> /dev/null; then
    echo "port reset on the release: $1: $(grep -m 1 "ERROR $pattern" "$log")"
  else
    echo "port reset on the release: $1: no line with '$pattern'"
    missing=$((missing + 1))
  fi
}
expect ingress_edge2 "beat taken at edge 2 of the reset"
expect ingress_edge2 "one-tuple product: 2 expected egress beats missing"
expect ingress_edge3 "beat taken at edge 3 of the reset"
expect ingress_edge3 "one-tuple product: 2 expected egress beats missing"
expect egress_result "egress_tvalid 1 egress_tuser 1 egress_tlast 0 after edge 1 of the reset"
expect egress_total "egress_tvalid 1 egress_tuser 0 egress_tlast 1 after edge 1 of the reset"
seeds=$(grep -l "ERROR egress_tvalid .* after edge 1 of the reset" "$work"/power_up_seed*.log 2> /dev/null | wc -l)
echo "port reset on the release: $seeds random starts with the egress still valid after edge 1"
[ "$seeds" -gt 0 ] || missing=$((missing + 1))

if [ $status -eq 0 ] || [ $missing -ne 0 ]; then
  echo "port reset on the release: FAIL, exit $status, $missing expected faults not found (logs in $work)"
  exit 1
fi
echo "port reset on the release: PASS, the test fails on every fault"
