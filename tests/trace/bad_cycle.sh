#!/bin/bash
# Port-trace check on a one-cycle change
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
source "$root/tests/design.sh" || exit 1
copy=$root/$design_build/bench/trace/source/bad_cycle
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$design_file" "$copy/"

# Hold the first product total after each reset back one cycle.
# The testbench accepts this, because a total is off the tick grid that it holds results to.
awk '
  /^  assign egress_tvalid = head_valid;$/ {
    print "  logic total_held;"
    print ""
    print "  always_ff @(posedge clk) begin"
    print "    if (reset) begin"
    print "      total_held <= 1\047b0;"
    print "    end else if (head_valid && head_data[124]) begin"
    print "      total_held <= 1\047b1;"
    print "    end"
    print "  end"
    print ""
    print "  assign egress_tvalid = head_valid && !(head_data[124] && !total_held);"
    changed++
    next
  }
  { print }
  END { exit changed == 1 ? 0 : 1 }' "$root/rtl/pgu_egress.sv" > "$copy/rtl/pgu_egress.sv" || {
  echo "bad cycle: FAIL, egress_tvalid is not driven as expected in rtl/pgu_egress.sv"
  exit 1
}
echo "bad cycle: first total after each reset held back one cycle in $copy/rtl/pgu_egress.sv"

# Check the copy against the record
log=$root/$design_build/bench/trace/bad_cycle.log
status=0
"$root/tests/trace/run.sh" "$copy" 2>&1 | tee "$log" || status=$?

# Pass only on a trace difference, as a build or bench failure shows nothing of the check
differences=$(grep -c "FAIL, first difference in block" "$log")
passes=$(grep -cE "^trace: .*: PASS, " "$log")
if [ "$status" -ne 0 ] && [ "$differences" -gt 0 ]; then
  echo "bad cycle: PASS, the check failed $differences runs on their traces and passed $passes"
  exit 0
fi
echo "bad cycle: FAIL, the check exited $status with $differences trace differences"
exit 1
