# Egress port paths at one corner

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pgu_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]

proc finish {ok text} {
  puts "egress_paths: [expr {$ok ? "PASS" : "FAIL"}], $text"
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
puts "egress_paths: $corner setup and hold on $layout with $sdc and $spef"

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
  puts "egress_paths: SRAM scales at $corner: early $::sram_early, late $::sram_late, setup $::sram_setup, hold $::sram_hold"
} else {
  puts "egress_paths: $sdc has no SRAM scale table, its own derates apply"
}
read_spef $spef

# Time the egress ports and the first-result flag
set flag [get_cells -quiet {u_egress.product_start$_DFFE_PP_}]
set lines {}
foreach {name through} [list \
    "egress_tready to registers" [list -from [get_ports egress_tready]] \
    "registers to egress_tuser" [list -to [get_ports egress_tuser]] \
    "registers to egress_tlast" [list -to [get_ports egress_tlast]] \
    "registers to egress outputs" [list -to [get_ports {egress_tdata[*] egress_tvalid egress_tuser egress_tlast}]] \
    "into the first-result flag" [list -to [get_pins -quiet -of_objects $flag -filter "name == D"]]] {
  foreach {check delay} {setup max hold min} {
    if {[llength [lindex $through 1]] == 0} {
      lappend lines [list $name $check "none"]
      continue
    }
    set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      finish 0 "no $check path $name at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      finish 0 "no $check slack for $name: '$slack'"
    }
    lappend lines [list $name $check [format %.1f $slack]]
  }
}
report_checks -to [get_ports egress_tuser] -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_ports egress_tready] -path_delay min -format full_clock_expanded -digits 1

# Summarize
foreach line $lines {
  lassign $line name check slack
  puts "egress_paths: $corner $check $name: [expr {$slack eq "none" ? "no such register" : "$slack ps"}]"
}
finish 1 "egress ports reported at $corner"
