#!/bin/bash
# Stall test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:+$(realpath -e "$1" 2>/dev/null || echo "$1")}
tools=$(realpath "${TOOLS_MK:-$root/tools/tools.mk}")
source "$root/tests/design.sh" || exit 1
work=$root/$design_build/bench/stall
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
mapfile -t rtl < <(design_rtl "$root")
models=("${design_models[@]}")

# Count the SRAMs of a lane, which hold its four chunk slots of 64 words
depth=$(sed -nE 's/^fakeram7_([0-9]+)x[0-9]+$/\1/p' <<< "$sram_macro")
if [ -z "$depth" ] || [ $((256 % depth)) -ne 0 ]; then
  echo "stall test: FAIL, no SRAM depth that divides 256 words in the macro name $sram_macro"
  exit 1
fi
rams_per_lane=$((256 / depth))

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

# Hold the probe's counts to the stalls that the bench made
check_probe() {
  local log=$1
  local ingress ingress_open egress egress_open runs runs_closed flags flags_wrong stalls freezes
  grep -E "^freeze probe: [0-9]+ " "$log" | sed 's/^/stall test:   /' || true
  read -r ingress ingress_open <<< "$(sed -nE 's/^freeze probe: ([0-9]+) ingress-stall cycles checked, ([0-9]+) .*/\1 \2/p' "$log")"
  read -r egress egress_open <<< "$(sed -nE 's/^freeze probe: ([0-9]+) egress-stall cycles checked, ([0-9]+) .*/\1 \2/p' "$log")"
  read -r runs runs_closed <<< "$(sed -nE 's/^freeze probe: ([0-9]+) run cycles checked, ([0-9]+) .*/\1 \2/p' "$log")"
  read -r flags flags_wrong <<< "$(sed -nE 's/^freeze probe: ([0-9]+) ingress stall flags checked, ([0-9]+) .*/\1 \2/p' "$log")"
  read -r stalls freezes <<< "$(sed -nE 's/.* ([0-9]+) egress stalls of 3 cycles or more, ([0-9]+) ingress freezes.*/\1 \2/p' "$log" | tail -n 1)"
  if [ -z "$ingress_open" ] || [ -z "$egress_open" ] || [ -z "$runs_closed" ] || [ -z "$flags_wrong" ]; then
    echo "stall test:   no complete report from the probe"
    failed=1
  elif [ -z "$freezes" ]; then
    echo "stall test:   no stall counts from the bench"
    failed=1
  else
    if [ "$stalls" -gt 0 ] && [ "$egress" -eq 0 ]; then
      echo "stall test:   the bench made $stalls egress stalls, but the probe checked no egress-stall cycle"
      failed=1
    fi
    if [ "$freezes" -gt 0 ] && [ "$ingress" -eq 0 ]; then
      echo "stall test:   the bench made $freezes ingress freezes, but the probe checked no ingress-stall cycle"
      failed=1
    fi
    if [ "$runs" -eq 0 ] || [ "$flags" -eq 0 ]; then
      echo "stall test:   the probe checked no run cycle"
      failed=1
    fi
    if [ $((ingress_open + egress_open + runs_closed + flags_wrong)) -ne 0 ] || grep -q "unknown stall condition" "$log"; then
      failed=1
    fi
  fi
}

if [ -z "$netlist" ]; then
  # Build the bench on the RTL as sign-off does
  echo "stall test: building the bench on the $design RTL"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module pgu_tb -Mdir rtl_obj "${design_defines[@]/#/-D}" \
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
  # The ingress stall condition is rebuilt from the frame-cycle and product-open flops, the input FIFO head (valid
  # bit and the TUSER field, entry bits 129:128) and the port pins, not from the design's slot window or stall
  # flag, so that a broken window or flag is caught.
  awk -v macro="$sram_macro" -v per_lane="$rams_per_lane" '
    BEGIN {
      wanted["u_ingress.product_open"] = "product_open"
      wanted["u_ingress.u_fifo.valid[0]"] = "head_valid"
      wanted["u_ingress.u_fifo.entry[129]"] = "head_user[1]"
      wanted["u_ingress.u_fifo.entry[128]"] = "head_user[0]"
      wanted["u_ingress.stall_flag"] = "ingress_stall_flag"
      for (bit = 0; bit < 6; bit++)
        wanted["u_ingress.frame_cycle[" bit "]"] = "frame_cycle[" bit "]"
    }

    # Collect the gates, the SRAMs and the ingress state flops
    $3 ~ /^\(/ {
      current = ""
      for (name in wanted)
        if (index($2, "\\" name "$") == 1) {
          found[name]++
          instance[name] = $2
          current = name
        }
    }
    $1 ~ /^ICGx/ && $3 ~ /^\(/ {
      gates[++g] = $2
      if ($2 ~ /^\\(u_centre_clock_gate|(u_ingress\.|u_egress\.|u_carry\.|region\[[0-9]+\]\.(u_lane\.)?)u_clock_gate)\.u_cell$/)
        regions[++n] = $2
    }
    $1 == macro && $3 ~ /^\(/ { rams[++r] = $2 }

    # Count every gated clock output, whatever the cell
    $3 ~ /^\(/ { cell = $1 }
    /\.GCLK\(/ { gated_outputs++; if (cell ~ /^ICGx/) gate_outputs++ }

    # Find whether each state flop drives Q or QN
    current != "" && /\.QN\(/ { output[current] = "QN" }
    current != "" && /\.Q\(/ { output[current] = "Q" }
    /;/ { current = "" }

    END {
      if (g == 0) { print "stall test: no clock gates found" > "/dev/stderr"; exit 1 }
      if (gate_outputs != gated_outputs) { print "stall test: " gated_outputs - gate_outputs " GCLK pins outside the " g " clock gates" > "/dev/stderr"; exit 1 }
      if (r == 0 || r % per_lane != 0) { print "stall test: found " r + 0 " SRAMs " macro ", not " per_lane " a lane" > "/dev/stderr"; exit 1 }
      if (n != 4 + 2 * r / per_lane) { print "stall test: found " n " region gates, expected " 4 + 2 * r / per_lane > "/dev/stderr"; exit 1 }
      for (name in wanted) {
        if (found[name] != 1) { print "stall test: found " found[name] + 0 " flops named " name > "/dev/stderr"; exit 1 }
        if (output[name] == "") { print "stall test: no Q or QN on " instance[name] > "/dev/stderr"; exit 1 }
        pin[wanted[name]] = (output[name] == "QN" ? "~" : "") instance[name] " ." output[name]
      }

      print "// Freeze probe"
      print ""
      print "// " g - gate_outputs " clock gates without a gated clock output"
      for (i = 1; i <= g; i++) print "// clock gate " i ": " gates[i]
      for (i = 1; i <= r; i++) print "// SRAM " i ": " rams[i]
      for (i = 1; i <= n; i++) print "// region gate " i ": " regions[i]
      print ""
      print "bind pgu pgu_freeze_probe #(.LANES(" r / per_lane "), .GATES(" g "), .RAMS(" r "), .REGIONS(" n ")) freeze_probe ("
      print "  .clk (clk),"
      print "  .rst_n (rst_n),"
      print "  .ingress_tvalid (ingress_tvalid),"
      print "  .ingress_tready (ingress_tready),"
      print "  .ingress_tuser (ingress_tuser),"
      print "  .egress_tvalid (egress_tvalid),"
      print "  .egress_tready (egress_tready),"
      printf "  .frame_cycle ({"
      for (bit = 5; bit >= 0; bit--) printf "%s%s", (bit < 5 ? ", " : ""), pin["frame_cycle[" bit "]"]
      print "}),"
      print "  .product_open (" pin["product_open"] "),"
      print "  .head_valid (" pin["head_valid"] "),"
      print "  .head_user ({" pin["head_user[1]"] ", " pin["head_user[0]"] "}),"
      print "  .ingress_stall_flag (" pin["ingress_stall_flag"] "),"
      printf "  .enables ({"
      for (i = 1; i <= g; i++) printf "%s%s .ENA", (i > 1 ? ", " : ""), gates[i]
      print "}),"
      printf "  .ram_enables ({"
      for (i = 1; i <= r; i++) printf "%s%s .ce_in", (i > 1 ? ", " : ""), rams[i]
      print "}),"
      printf "  .region_enables ({"
      for (i = 1; i <= n; i++) printf "%s%s .ENA", (i > 1 ? ", " : ""), regions[i]
      print "})"
      print ");"
    }' "$netlist" > freeze_bind.sv || {
    echo "stall test: FAIL (the probe cannot be bound to $netlist)"
    exit 1
  }
  echo "stall test: probing $(grep -c '^// clock gate' freeze_bind.sv) clock gates, $(grep -c '^// SRAM' freeze_bind.sv) SRAMs and $(grep -c '^// region gate' freeze_bind.sv) region gates"
  sed -nE 's|^// ([0-9]+ clock gates without a gated clock output)$|stall test: \1|p' freeze_bind.sv
  grep -E '^  \.(frame_cycle|product_open|head_valid|head_user|ingress_stall_flag) ' freeze_bind.sv | sed -E 's/^  \.([a-z_]+) \((.*)\),$/stall test: \1 from \2/'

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
    check_probe netlist_$index.log

    # Name the gates that stayed open or closed
    grep -oE "freeze probe: (clock gate|SRAM|region gate) [0-9]+" netlist_$index.log | sort -u | sed 's/freeze probe: //' |
      while read -r gate; do grep -F "// $gate:" freeze_bind.sv; done || true
  done
fi

if [ $failed -ne 0 ]; then
  echo "stall test: FAIL (logs in $work)"
  exit 1
fi
echo "stall test: PASS"
