#!/bin/bash
# Scan shift through every chain of a layout

set -uo pipefail
layout=${1:-}
work=${SCAN_DIR:-build/checks/scan_flush}
threads=${CHECK_THREADS:-4}
timeout_s=${CHECK_TIMEOUT_S:-3600}
platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
simulator=${SCAN_SIM:-}

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

[ -n "$layout" ] && [ -f "$layout" ] || fail "no layout at '$layout'"
source tests/design.sh || fail "the design file or its bench models cannot be read"
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Trace the chains and write the netlist
echo "scan_flush: tracing the chains of $layout"
SCAN_DEF=$layout SCAN_DIR=$work PLATFORM_DIR=$platform_dir \
  openroad -exit -no_init -threads "$threads" scripts/scan_flush.tcl > "$work/trace.log" 2>&1 \
  || { tail -5 "$work/trace.log"; fail "the chains could not be traced, see $work/trace.log"; }
grep "^scan_flush:" "$work/trace.log"
[ -f "$work/chains.svh" ] && [ -f "$work/netlist.v" ] || fail "no chain table or netlist in $work"

if [ -z "$simulator" ]; then

  # Write a clock gate model for each gate cell in the netlist
  # Liberty gives no function for integrated clock gates, so each one gets the same latch and AND.
  : > "$work/clock_gates.sv"
  for cell in $(grep -oE '^ *ICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+' "$work/netlist.v" | sort -u); do
    sed "s/CLOCK_GATE_CELL/$cell/" tests/scan/clock_gate.sv >> "$work/clock_gates.sv"
  done
  echo "scan_flush: $(grep -c '^module' "$work/clock_gates.sv") clock gate models"

  # Build cell models from the slow-corner Liberty
  echo "scan_flush: writing cell models from Liberty with Yosys"
  commands=""
  for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
      library=$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)
      commands+="read_liberty -ignore_miss_func $library; "
    done
  done
  yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { tail -5 "$work/cells.log"; fail "no cell models, see $work/cells.log"; }

  # Build the testbench with Verilator
  echo "scan_flush: building with Verilator on $threads threads"
  build_start=$SECONDS
  timeout "$timeout_s" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_flush_tb -Mdir "$work/obj" -I"$work" \
    "$work/cells.v" "$work/clock_gates.sv" "${design_models[@]}" "$work/netlist.v" \
    tests/scan/scan_flush_tb.sv > "$work/build.log" 2>&1 \
    || { tail -10 "$work/build.log"; fail "the build failed, see $work/build.log"; }
  echo "scan_flush: built in $((SECONDS - build_start)) s"

  # Shift
  echo "scan_flush: running $work/obj/Vscan_flush_tb"
  timeout "$timeout_s" "$work/obj/Vscan_flush_tb" > "$work/run.log" 2>&1
  status=$?
else

  # Take the kit's RVT models for each threshold voltage
  # The kit ships RVT models only, and the other two differ in the name alone.
  cells=$platform_dir/verilog/stdcell
  : > "$work/files.f"
  for vt in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
      copy=$work/cells_${vt}_$(basename "$file")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      echo "$copy" >> "$work/files.f"
    done
  done
  printf '%s\n' "${design_models[@]}" "$work/netlist.v" \
    tests/scan/scan_flush_tb.sv "+incdir+$work" >> "$work/files.f"

  # Shift in four states
  echo "scan_flush: running $simulator -f $work/files.f --top scan_flush_tb"
  timeout "$timeout_s" $simulator -f "$work/files.f" --top scan_flush_tb > "$work/run.log" 2>&1
  status=$?
fi

# Judge the run
grep "^scan_flush_tb:" "$work/run.log" | grep -v "cycle [0-9]* of"
echo "scan_flush: run ended with status $status after $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $work/run.log"
grep -q "^scan_flush_tb: PASS" "$work/run.log" || fail "the pattern did not arrive on every chain, see $work/run.log"
grep -q ", 0 of 8 chains broken" "$work/trace.log" || fail "a chain does not reach its scan_in port"
echo "scan_flush: PASS, every chain shifts its pattern from scan_in to scan_out"
