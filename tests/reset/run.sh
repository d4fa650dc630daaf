#!/bin/bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:+$(realpath -e "$1" 2>/dev/null || echo "$1")}
tools=$(realpath "${TOOLS_MK:-$root/tools/tools.mk}")
source "$root/tests/design.sh" || exit 1
work=$root/$design_build/bench/reset
mkdir -p "$work"
cd "$work"

# Take the simulator command from the tool settings
simulate() {
  make --no-print-directory -s -f "$tools" --eval "print-command: ; @echo \$(call $1,$2,$3)${4:-}" print-command || true
}

# List the design, from the design file or the netlist with the kit's cell models
if [ -z "$netlist" ]; then
  echo "reset check: RTL from $design_name"
  design_rtl "$root" > design.f
  echo "$root/tb/models/ICGx1_ASAP7_75t_L.sv" >> design.f
  command=$(simulate sim_run design.f pgu_reset_tb "$(design_sim_defines)")
else
  if [ ! -s "$netlist" ]; then
    echo "reset check: no netlist at $netlist" >&2
    exit 1
  fi
  echo "reset check: netlist $netlist"

  # Make a copy of the RVT cell models for each threshold voltage that the netlist uses.
  # The kit's models are for RVT only, and the UDPs inside are guarded, so the copies can share one unit.
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  : > design.f
  for vt in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v; do
      copy=cells_${vt}_$(basename "$file")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      echo "$work/$copy" >> design.f
    done
  done
  echo "$netlist" >> design.f
  command=$(simulate sim_netlist_run design.f pgu_reset_tb)
fi
if [ -z "$command" ]; then
  echo "reset check: $tools gives no simulator command" >&2
  exit 1
fi
printf '%s\n' "${design_models[@]}" >> design.f
echo "$root/tests/reset/pgu_reset_tb.sv" >> design.f

# Run and keep the log
echo "reset check: $(wc -l < design.f) files, simulating"
status=0
$command > sim.log 2>&1 || status=$?
grep -v "warning" sim.log | tail -n 20
if [ $status -ne 0 ] || ! grep -q "no control output unknown after reset" sim.log; then
  echo "reset check: FAIL (log in $work/sim.log)"
  exit 1
fi
echo "reset check: PASS"
