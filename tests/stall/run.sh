#!/bin/bash
# Stall test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:+$(realpath -e "$1" 2>/dev/null || echo "$1")}
tools=$(realpath "${TOOLS_MK:-$root/tools/tools.mk}")
work=$root/build/bench/stall
mkdir -p "$work"
cd "$work"

# Throttling profiles, each a 2,048-tuple product under 50,000 cycles
profiles=(
  "+seed=1"
  "+seed=2 +in_duty=30 +in_burst=90 +out_duty=60 +out_burst=2"
  "+seed=3 +in_duty=70 +in_burst=120 +out_duty=50 +out_burst=1"
)

# Collect the bench and design files
bench=("$root/tb/pgu_ref_pkg.sv" "$root/tb/pgu_tb.sv")
rtl=($(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root"))
models=("$root/tb/models/fakeram7_64x256.sv")

failed=0
report() {
  local name=$1 log=$2 status=$3
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  echo "stall test: $name: $(grep -E 'drained in|stalls of' "$log" | tr '\n' ' ')${verdict:-no verdict}"
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "%Error" "$log"; then
    failed=1
  fi
}

if [ -z "$netlist" ]; then
  # Build the bench on the RTL as sign-off does
  echo "stall test: building the bench on the RTL"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module pgu_tb -Mdir rtl_obj \
    "${bench[0]}" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "${models[@]}" "${rtl[@]}" "${bench[1]}" > build.log 2>&1 || {
    tail -n 20 build.log
    echo "stall test: FAIL (build)"
    exit 1
  }

  # Run each profile
  for index in "${!profiles[@]}"; do
    status=0
    ./rtl_obj/Vpgu_tb +test=stall ${profiles[$index]} +period_ns=0.709 > rtl_$index.log 2>&1 || status=$?
    report "RTL ${profiles[$index]}" rtl_$index.log $status
  done
else
  if [ ! -s "$netlist" ]; then
    echo "stall test: no netlist at $netlist" >&2
    exit 1
  fi
  echo "stall test: netlist $netlist"

  # Copy the RVT cell models for each threshold voltage, as the kit has RVT models only
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  : > design.f
  for vt in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v; do
      copy=cells_${vt}_$(basename "$file")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      echo "$work/$copy" >> design.f
    done
  done

  # Bind a probe of every clock-gate enable and SRAM enable into the netlist
  awk '
    $1 ~ /^ICGx/ && $3 ~ /^\(/ { gates[++g] = $2 }
    $1 == "fakeram7_64x256" && $3 ~ /^\(/ { rams[++r] = $2 }
    END {
      if (g == 0) { print "no clock gates found" > "/dev/stderr"; exit 1 }
      print "// Freeze probe"
      print ""
      for (i = 1; i <= g; i++) print "// clock gate " i ": " gates[i]
      for (i = 1; i <= r; i++) print "// SRAM " i ": " rams[i]
      print ""
      print "bind pgu pgu_freeze_probe #(.GATES(" g "), .RAMS(" r ")) freeze_probe ("
      print "  .clk (clk),"
      print "  .rst_n (rst_n),"
      print "  .egress_tvalid (egress_tvalid),"
      print "  .egress_tready (egress_tready),"
      printf "  .enables ({"
      for (i = 1; i <= g; i++) printf "%s%s .ENA", (i > 1 ? ", " : ""), gates[i]
      print "}),"
      printf "  .ram_enables ({"
      for (i = 1; i <= r; i++) printf "%s%s .ce_in", (i > 1 ? ", " : ""), rams[i]
      print "})"
      print ");"
    }' "$netlist" > freeze_bind.sv
  echo "stall test: probing $(grep -o '\.ENA' freeze_bind.sv | wc -l) clock gates and $(grep -o '\.ce_in' freeze_bind.sv | wc -l) SRAMs"

  { echo "$netlist"; printf '%s\n' "${models[@]}" "${bench[@]}" "$root/tests/stall/pgu_freeze_probe.sv" "$work/freeze_bind.sv"; } >> design.f

  # Take the simulator command from the tool settings
  command=$(make --no-print-directory -s -f "$tools" --eval "print-command: ; @echo \$(call sim_netlist_run,design.f,pgu_tb)" print-command || true)
  if [ -z "$command" ]; then
    echo "stall test: $tools gives no simulator command" >&2
    exit 1
  fi

  # Run each profile in four states from an unknown start
  for index in "${!profiles[@]}"; do
    status=0
    $command +test=stall ${profiles[$index]} +period_ns=0.709 > netlist_$index.log 2>&1 || status=$?
    report "netlist ${profiles[$index]}" netlist_$index.log $status
    grep -E "freeze probe: [0-9]+ frozen" netlist_$index.log || true

    # Name the gates that stayed open
    grep -oE "freeze probe: (clock gate|SRAM) [0-9]+" netlist_$index.log | sort -u | sed 's/freeze probe: //' |
      while read -r kind number; do grep -F "// $kind $number:" freeze_bind.sv; done || true
  done
fi

if [ $failed -ne 0 ]; then
  echo "stall test: FAIL (logs in $work)"
  exit 1
fi
echo "stall test: PASS"
