# Mean clock arrival at the port registers

set platform_dir $::env(PLATFORM_DIR)
set layout $::env(VIEW_DEF)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set result $::env(VIEW_ARRIVAL)
set label "view_arrival: $mode $corner"

proc finish {ok text} {
  global label
  puts "$label [expr {$ok ? "done" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

foreach file [list $layout $spef $sdc] {
  if {![file exists $file]} {
    finish 0 "missing input $file"
  }
}
if {$corner ni {SS TT FF}} {
  finish 0 "unknown corner $corner"
}
puts "$label on $layout with $sdc and $spef"

# Read the corner's libraries and the routed layout
source [file join [file dirname [info script]] view_liberty.tcl]
read_corner_liberty $platform_dir $corner $::env(VIEW_LIBERTY_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout

# Read the mode's constraints on the built tree, then the wires
# The SPEF comes after the SDC, because a load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish 0 "the SDC could not be read: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef

# Collect the rising-edge registers of the core clock
# SRAMs and clock gates are sinks of the tree but no port register, so they are left out.
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macros [$instance getName] 1
  }
}
set clock [get_clocks core_clk]
set arrivals {}
set skipped 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[dict exists $macros [get_full_name $instance]]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr skipped
    continue
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {[llength $arrivals] == 0} {
  finish 0 "no register of core_clk has a clock arrival"
}

# Average midway between early and late
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%s registers %d, %d without a clock arrival" $label [llength $arrivals] $skipped]
puts [format "%s mean arrival %.2f ps, from %.2f to %.2f ps" $label $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Compare with the budget helper that the mode's SDC sources
if {[info commands mean_clock_arrival] ne ""} {
  puts [format "%s helper's mean arrival %.2f ps" $label [mean_clock_arrival core_clk]]
}

# Time the comparison paths under the sourced budgets
foreach {kind port} {input ingress_tvalid output egress_tvalid} {
  set direction [expr {$kind eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $direction [get_ports $port] -path_delay $side] 0]
    puts [format "%s slack %s %s %s %.2f ps" $label $side $kind $port [get_property $path slack]]
  }
}

set channel [open $result w]
puts $channel [format "%.2f" $mean]
close $channel
finish 1 [format "mean arrival %.2f ps written to %s" $mean $result]
