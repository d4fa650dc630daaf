#!/bin/bash
# SDCs read in a session without an SRAM

set -uo pipefail
work_dir=${SRAM_SCALE_DIR:-build/checks/sram_scale}/no_sram
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work_dir"

# Link a netlist with the two ports that the SDCs need first, and no SRAM library
cat > "$work_dir/ports.v" <<'VERILOG'
module pgu (input clk, input scan_en);
endmodule
VERILOG
status=0
for mode in func shift; do
  cat > "$work_dir/$mode.tcl" <<TCL
read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
read_verilog $work_dir/ports.v
link_design pgu
if {[catch {read_sdc constraints/pgu_$mode.sdc} message]} {
  puts "no_sram: $mode: read_sdc stopped: \$message"
  exit 3
}
puts "no_sram: $mode: read_sdc went through"
TCL
  echo "no_sram: reading constraints/pgu_$mode.sdc with no SRAM loaded"
  sta -no_init -no_splash -exit "$work_dir/$mode.tcl" > "$work_dir/$mode.log" 2>&1
  result=$?
  grep "^no_sram:" "$work_dir/$mode.log"
  if [ $result -ne 3 ] || ! grep -q "no SRAM cell is loaded" "$work_dir/$mode.log"; then
    echo "no_sram: FAIL, constraints/pgu_$mode.sdc did not stop on the missing SRAM, see $work_dir/$mode.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "no_sram: PASS, both SDCs stop when no SRAM is loaded"
exit $status
