# Timing census by path class

set platform_dir $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]
set mode [expr {[info exists ::env(CENSUS_MODE)] ? $::env(CENSUS_MODE) : "func"}]
set out_dir [expr {[info exists ::env(CENSUS_DIR)] ? $::env(CENSUS_DIR) : "build/checks/census"}]
set sdc constraints/pgu_$mode.sdc

# Endpoints are counted up to this slack (ps), setup and hold
# Tens of thousands of endpoints hold within 100 ps, so hold is counted closer in.
set window 100.0
set hold_window 20.0

proc finish {ok text} {
  global corner mode
  puts "timing_census: $mode $corner [expr {$ok ? "done" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the inputs
foreach file [list $layout $spef $sdc] {
  if {$file eq "" || ![file exists $file]} {
    finish 0 "missing input '$file'"
  }
}
if {$corner ni {SS TT FF}} {
  finish 0 "unknown corner '$corner'"
}
file mkdir $out_dir
puts "timing_census: $mode $corner on $layout with $spef"

# Read the corner's libraries and the layout
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
foreach vt {LVT RVT SLVT} {
  foreach kind {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/$sram_macro.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout

# Time the built tree on the extracted wires
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish 0 "the SDC could not be read: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef
set period [get_property [get_clocks core_clk] period]
puts [format "timing_census: %s %s period %.0f ps" $mode $corner $period]

# Name the class of a path from its ends and the instances that it passes
proc path_class {start_pin end_pin group} {
  set end_cell [expr {[get_property $end_pin is_port] ? "" : [get_property [get_cells -of_objects $end_pin] ref_name]}]
  set start_port [get_property $start_pin is_port]
  set start_cell [expr {$start_port ? "" : [get_property [get_cells -of_objects $start_pin] ref_name]}]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  if {[string match ICG* $end_cell]} {
    if {[string match {*.groups\[*\].u_clock_gate.*} $end_name]} {
      return "lane group gates"
    }
    return "other clock gates"
  }
  if {$start_port || [get_property $end_pin is_port]} {
    return "ports"
  }
  if {$group eq "enable_broadcast"} {
    return "enable and broadcast"
  }
  if {[string match fakeram* $start_cell]} {
    return "SRAM read path"
  }
  if {[string match fakeram* $end_cell]} {
    if {[string match */wd_in* $end_name]} {
      return "SRAM write data"
    }
    return "SRAM address and controls"
  }
  if {[string match *.u_multiplier_* $end_name] || [string match *.u_modmul.* $end_name]} {
    return "multiplier stages"
  }
  if {[string match *.u_multiplier_* $start_name] || [string match *.u_modmul.* $start_name]} {
    return "multiplier results"
  }
  if {[string match u_carry.* $end_name]} {
    return "scan unit and carry chain"
  }
  if {[string match region* $end_name]} {
    return "other lane logic"
  }
  return "ingress, egress and control"
}

# Describe a path: cells, cell and wire delay, Vt mix, clock arrivals at both ends
proc path_shape {path_end side} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set vts {}
  set previous_arrival ""
  set previous_cell ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output" && $previous_cell eq [get_full_name $cell]} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
        set master [get_property $cell ref_name]
        regexp {_75t_([A-Z]+)$} $master -> vt
        dict incr vts $vt
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
      set previous_cell [get_full_name $cell]
    } elseif {![get_property $pin is_port]} {
      set previous_cell [get_full_name [get_cells -of_objects $pin]]
    }
    set previous_arrival $arrival
  }
  return [list $cells $cell_delay $wire_delay $vts]
}

proc clock_arrival {pin side} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $clock_pin] == 1} {
      return [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
  }
  return ""
}

# Collect every endpoint within the window, worst path each
# The timer keeps a count for each path group, and the user groups are read first to label their endpoints.
set groups [sta::group_path_names]
puts "timing_census: $mode $corner user path groups [join $groups {, }]"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set limit [expr {$side eq "max" ? $window : $hold_window}]
  set group_of {}
  foreach group $groups {
    foreach path_end [find_timing_paths -path_delay $side -path_group $group -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
      dict set group_of [get_full_name [get_property $path_end endpoint]] $group
    }
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
    -sort_by_slack]
  set table [open $out_dir/${mode}_${corner}_${check}.tsv w]
  puts $table "class\tslack_ps\tendpoint\tstartpoint\tgroup"
  set classes {}
  set worst_path {}
  set endpoints 0
  set seen {}
  foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    if {[dict exists $seen $end_name]} {
      continue
    }
    dict set seen $end_name 1
    set group [expr {[dict exists $group_of $end_name] ? [dict get $group_of $end_name] : "clock"}]
    set start_pin [get_property $path_end startpoint]
    set slack [get_property $path_end slack]
    set class [path_class $start_pin $end_pin $group]
    puts $table [format "%s\t%.1f\t%s\t%s\t%s" $class $slack $end_name [get_full_name $start_pin] $group]
    incr endpoints

    # Count failures, the window's bands and the worst path of each class
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create failing 0 tns 0.0 worst $slack band_0_50 0 band_50_100 0]
      dict set worst_path $class $path_end
    }
    if {$slack < [dict get $classes $class worst]} {
      dict set classes $class worst $slack
      dict set worst_path $class $path_end
    }
    if {$slack < 0} {
      dict with classes $class {
        incr failing
        set tns [expr {$tns + $slack}]
      }
    } elseif {$slack < 50} {
      dict with classes $class { incr band_0_50 }
    } else {
      dict with classes $class { incr band_50_100 }
    }
  }
  close $table

  # Report each class, worst first
  set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [dict get $classes $class worst] }]]
  puts [format "timing_census: %s %s %s, %d endpoints within %.0f ps" $mode $corner $check $endpoints $limit]
  set total_failing 0
  set total_tns 0.0
  set shapes {}
  foreach entry $order {
    set class [lindex $entry 0]
    set path_end [dict get $worst_path $class]
    dict set shapes $class [list {*}[path_shape $path_end $side] [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }

  # Read the clock arrivals only once every path is described, since a new search frees the paths found before
  set worst_ends {}
  foreach entry $order {
    set class [lindex $entry 0]
    lassign [dict get $shapes $class] cells cell_delay wire_delay vts start_pin end_pin
    set launch [clock_arrival $start_pin max]
    set capture [clock_arrival $end_pin min]
    set clocks [expr {$launch ne "" && $capture ne "" ? [format "launch %.1f capture %.1f" $launch $capture] : "port"}]
    dict with classes $class {
      puts [format "timing_census: %s %s %s | %-28s | failing %5d | worst %+7.1f | tns %9.1f | 0-50 %5d | 50-100 %5d | %d cells %.0f ps, wires %.0f ps, Vt %s, %s | %s" \
        $mode $corner $check $class $failing $worst $tns $band_0_50 $band_50_100 $cells $cell_delay $wire_delay \
        [join [lmap {vt count} $vts {format %s=%d $vt $count}] " "] $clocks [get_full_name $end_pin]]
      incr total_failing $failing
      set total_tns [expr {$total_tns + $tns}]
    }
    lappend worst_ends [list $start_pin $end_pin]
  }

  # Write the worst path of each class
  # A new search frees the paths found before, so every figure above is read first.
  foreach ends $worst_ends {
    lassign $ends start_pin end_pin
    report_checks -path_delay $side -from $start_pin -to $end_pin -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $out_dir/${mode}_${corner}_${check}_worst.rpt
  }
  puts [format "timing_census: %s %s %s total failing %d, tns %.1f ps" $mode $corner $check $total_failing $total_tns]
}

finish 1 "tables in $out_dir"
