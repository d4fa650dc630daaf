#!/bin/bash
# Port unit test on release 1.5's RTL, where it must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
release=${RELEASE_COMMIT:-018022f}
copy=$(realpath -m "${OLD_RTL_BUILD:-$root/build/faults_old}")
work=$copy/ports
cd "$root" || exit 1
"$root/tests/release_rtl.sh" "$release" "$copy" || exit 1
mkdir -p "$work"

# Take the rst_n pins off the port units, which the release's units do not have
awk '
  /^  pgu_ingress #\(|^  pgu_egress u_egress \(/ { inside = 1 }
  inside && /^    \.rst_n +\(rst_n\),$/ { dropped++; next }
  /^  \);$/ { inside = 0 }
  { print }
  END { if (dropped != 2) { print "ports on the release: dropped " dropped + 0 " rst_n pins, expected 2" > "/dev/stderr"; exit 1 } }
' tests/unit/ports/ports_tb.sv > "$work/ports_tb.sv" || exit 1
sed -e "s|^rtl/|$copy/rtl/|" -e "s|^tests/unit/ports/ports_tb.sv$|$work/ports_tb.sv|" tests/unit/ports/files.f > "$work/files.f"

# Run with a high error limit, so that the log shows every kind of fault
echo "ports on the release: running the port unit test on $release"
PORTS_FILES=$work/files.f PORTS_BUILD=$work PORTS_ARGS=+verilator+error+limit+1000 tests/unit/ports/run.sh \
  > "$work/test.log" 2>&1
status=$?
ingress=$(grep -c "ingress_tready 1 after an edge of a reset" "$work/run.log" 2> /dev/null)
egress=$(grep -c "egress_tvalid 1 .* after an edge of a reset" "$work/run.log" 2> /dev/null)
grep -m 3 "ingress_tready 1 after an edge of a reset" "$work/run.log" | sed 's/^/ports on the release:   /'
grep -m 3 "egress_tvalid 1 .* after an edge of a reset" "$work/run.log" | sed 's/^/ports on the release:   /'
grep "ports unit test: FAIL\|ports unit test: PASS" "$work/run.log" | sed 's/^/ports on the release:   /'

# Pass only when the test failed on both ports closing late
if [ $status -eq 0 ] || [ "${ingress:-0}" -eq 0 ] || [ "${egress:-0}" -eq 0 ]; then
  echo "ports on the release: FAIL, exit $status, ${ingress:-0} ingress and ${egress:-0} egress faults found (log in $work)"
  exit 1
fi
echo "ports on the release: PASS, the test fails with $ingress ingress and $egress egress faults"
