# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER must be SS, TT or FF, not $corner"
}
set_thread_count $::env(THREADS)
puts "views $corner: started"

# Read the views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef

# Read one corner's Liberty
# The SRAM has a typical view only, and the SDC scales it by the corner that it is told.
set ::env(SIGNOFF_CORNER) $corner
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/$sram_macro.lib

# Load the routed design, after the ECO where there is one
read_db $flow_dir/[expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco_route"}].odb

# Extract the routed wires
# The kit's rules hold a single model, so every corner gets the same RC and only the cells differ.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "pgu"}]
file mkdir $view_dir
set spef $view_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "views $corner: wrote $spef"

# Copy the SDC without port drivers
# write_timing_model counts the clock port's driving cell into every arc, so the views are written without one.
set work_dir ${view_dir}_work
file mkdir $work_dir
set source [open constraints/pgu_func.sdc]
set copy [open $work_dir/${design}_func_$corner.sdc w]
foreach line [split [read -nonewline $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# Read the constraints on the routed tree
set ::clock_tree_built 1
read_sdc $work_dir/${design}_func_$corner.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views $corner: wrote $view_dir/${design}_$corner.lib"

# Write the abstract and netlist once
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  puts "views $corner: wrote $view_dir/$design.lef and $view_dir/$design.v"
}

puts "views $corner: done"
