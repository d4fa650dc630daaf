# SRAM paths at their corner

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pgu_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]

proc finish {ok text} {
  puts "sram_paths: [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the inputs
# Each corner is timed for setup and hold, one corner per session.
if {$corner ni {SS FF}} {
  finish 0 "SIGNOFF_CORNER must be SS or FF, not '$corner'"
}
foreach file [list $layout $sdc $spef] {
  if {$file eq "" || ![file exists $file]} {
    finish 0 "missing input '$file'"
  }
}
puts "sram_paths: $corner setup and hold on $layout with $sdc and $spef"

# Read the corner's libraries
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
foreach vt {LVT RVT SLVT} {
  foreach kind {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/$sram_macro.lib

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout

# Read the constraints on the routed tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish 0 "the SDC could not be read: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::sram_hold]} {
  puts "sram_paths: SRAM scales at $corner: early $::sram_early, late $::sram_late, setup $::sram_setup, hold $::sram_hold"
} else {
  puts "sram_paths: $sdc has no SRAM scale table, its own derates apply"
}
read_spef $spef

# Find the SRAM pins
set srams [get_cells -hierarchical -filter "ref_name == $sram_macro"]
if {[llength $srams] == 0} {
  finish 0 "no $sram_macro in $layout"
}
set clock_pins [get_pins -of_objects $srams -filter "name == clk"]
set input_pins [get_pins -of_objects $srams -filter "direction == input && name != clk"]
puts "sram_paths: [llength $srams] SRAMs, [llength $clock_pins] clock pins, [llength $input_pins] input pins"

# Time the paths launched and captured by the SRAMs
set lines {}
foreach {check delay side through} [list setup max launched [list -from $clock_pins] setup max captured [list -to $input_pins] \
    hold min launched [list -from $clock_pins] hold min captured [list -to $input_pins]] {
  # Take the worst path over all groups, and report only that one
  set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    finish 0 "no $check path $side by an SRAM at $corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    finish 0 "no $check slack for the paths $side by an SRAM: '$slack'"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  puts "sram_paths: worst $check path $side by an SRAM at $corner"
  if {$side eq "launched"} {
    report_checks -from $clock_pins -to $end_pin -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
  } else {
    report_checks -to $end_pin -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
  }
  lappend lines [list $check $side $slack $start $end]
}

# Summarize
set negative 0
foreach line $lines {
  lassign $line check side slack start end
  puts [format "sram_paths: %s %s %s WNS %.1f ps at %s (from %s)" $corner $check $side $slack $end $start]
  if {$slack < 0} {
    incr negative
  }
}
if {$negative} {
  finish 0 "negative slack on $negative of the four SRAM path sets at $corner"
}
finish 1 "SRAM paths at $corner meet setup and hold"
