# Hand-off SDC read back on the views

set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)
set label "view_readback: [file tail $sdc] $corner"

foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "$label FAIL, missing input $file"
    exit 1
  }
}

# Read the kit's Liberty of the corner, the routed netlist and its wires
foreach vt {LVT RVT SLVT} {
  foreach kind {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_verilog $netlist
link_design pgu
puts "$label netlist cells [llength [get_cells *]]"
read_spef $spef

# Read the SDC alone between the markers, which the caller scans for warnings
puts "$label read_sdc begins"
set failed [catch {read_sdc $sdc} message]
puts "$label read_sdc ends"
if {$failed} {
  puts "$label FAIL, read_sdc stopped: $message"
  exit 1
}

# Time the design under it
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Compare the resolved budgets with the budgets against the mean arrival
if {[info exists ::env(VIEW_ARRIVAL_LATE)]} {
  source [file join [file dirname [info script]] view_compare.tcl]
}
puts "$label done"
