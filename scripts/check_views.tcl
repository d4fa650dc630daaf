# Abstract against the routed layout

set platform_dir $::env(PLATFORM_DIR)
set layout $::env(VIEW_DEF)
set abstract $::env(VIEW_LEF)
set tolerance 0.001

proc finish {ok text} {
  puts "check_views: [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

foreach file [list $layout $abstract] {
  if {![file exists $file]} {
    finish 0 "missing input $file"
  }
}

# Read the routed layout, then the abstract as a library of its own
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout
set block [ord::get_db_block]
read_lef $abstract
set top [$block getName]
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  finish 0 "$abstract holds no macro $top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set misses {}

# Compare the size with the die
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts [format "check_views: LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > $tolerance || abs($height - $die_height) > $tolerance} {
  lappend misses "the LEF's SIZE differs from the die"
}

# Check every signal pin sits on a short edge
# The long edges abut the neighbours, so a pin there is a fault even if it only touches the edge.
set west 0
set east 0
set supply_count 0
set signal_pins {}
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  set type [$terminal getSigType]
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {double([$box xMin]) / $units}]
      set x1 [expr {double([$box xMax]) / $units}]
      set y0 [expr {double([$box yMin]) / $units}]
      set y1 [expr {double([$box yMax]) / $units}]
      if {$type in {POWER GROUND}} {
        incr supply_count
        dict lappend supply $name [list $layer $x0 $y0 $x1 $y1]
        continue
      }
      if {$y0 <= $tolerance || $y1 >= $height - $tolerance} {
        lappend misses "$name touches a long edge at y $y0 to $y1"
        set edge "a long edge"
      } elseif {$x0 <= $tolerance} {
        incr west
        set edge west
      } elseif {$x1 >= $width - $tolerance} {
        incr east
        set edge east
      } else {
        lappend misses "$name lies inside the outline at x $x0"
        set edge inside
      }
      dict lappend signal_pins $name [list $edge $layer [expr {($y0 + $y1) / 2}]]
    }
  }
}
set signal_count [expr {[llength [$master getMTerms]] - [dict size $supply]}]
puts "check_views: LEF pins $signal_count signal and [dict size $supply] supply, shapes $west west and $east east"

# Hold the signal pins to the pin plan
# The macro origin is the die's lower-left corner, so the plan's positions apply as they are.
set plan_path flow/pin_plan.csv
set planned {}
if {[file exists $plan_path]} {
  set plan_file [open $plan_path]
  foreach line [split [read -nonewline $plan_file] "\n"] {
    if {[string match #* $line] || [string match port,* $line]} continue
    lassign [split $line ,] port edge layer position
    dict set planned $port [list $edge $layer $position]
  }
  close $plan_file
}
set differences {}
dict for {name shapes} $signal_pins {
  if {![dict exists $planned $name]} {
    lappend differences "$name is not in the plan"
  } elseif {[llength $shapes] != 1} {
    lappend differences "$name has [llength $shapes] shapes"
  } else {
    lassign [lindex $shapes 0] edge layer y
    lassign [dict get $planned $name] want_edge want_layer want_y
    if {$edge ne $want_edge || $layer ne $want_layer || abs($y - $want_y) > $tolerance} {
      lappend differences [format "%s %s %s at %.3f, planned %s %s at %.3f" $name $edge $layer $y $want_edge $want_layer $want_y]
    }
  }
}
foreach name [dict keys $planned] {
  if {![dict exists $signal_pins $name]} {
    lappend differences "$name is planned but has no pin"
  }
}
if {![dict size $planned]} {
  lappend differences "no plan read from $plan_path"
}
puts "check_views: pin plan of [dict size $planned] pins, differences: [llength $differences]"

# Compare the supply pins with the M9 straps of the layout
foreach net_name {VDD VSS} {
  set straps {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $units}] \
            [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
            [expr {double([$box yMax]) / $units}]]
        }
      }
    }
  }
  set pins {}
  if {[dict exists $supply $net_name]} {
    foreach shape [dict get $supply $net_name] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "M9"} {
        lappend misses "$net_name has a pin on $layer"
      }
      lappend pins [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
    }
  }
  puts "check_views: $net_name pins [llength $pins] on M9, straps [llength $straps] on M9 in the layout"
  if {[llength $straps] == 0} {
    lappend misses "the layout has no M9 strap of $net_name"
  } elseif {[lsort $pins] ne [lsort $straps]} {
    lappend misses "the $net_name pins are not the M9 straps"
  }
}

lappend misses {*}$differences
if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 19] {
    puts "check_views:   $miss"
  }
  finish 0 "[llength $misses] faults in $abstract"
}
finish 1 "$abstract matches the die, pins on the short edges only and as planned, supply pins are the M9 straps"
