# Floorplan and scan check

set platform_dir $::env(PLATFORM_DIR)
set layout $::env(CHECK_DEF)
source flow/settings.tcl
set failures 0

proc report {check ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $check: $text"
  } else {
    puts "check_floorplan: FAIL $check: $text"
    incr failures
  }
}

# Read the layout
if {![file exists $layout]} {
  puts "check_floorplan: FAIL no layout at $layout"
  exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: reading $layout"

# Check the outline
# The die is 6:1 with its long axis east-west, to within one row of height or one site of width. The derivative
# keeps the strip's height and takes the length of its own freeze.
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {$sram_layout eq "deep"} {
  set want_width [expr {$core_sites * $site_width + 2 * $core_margin_x}]
  set want_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]
  set outline_ok [expr {abs($die_width - $want_width) < 0.001 && abs($die_height - $want_height) < 0.001 && $die_width > $die_height}]
  report aspect $outline_ok [format "die %.3f x %.3f um is %.3f:1, the frozen outline is %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $want_width $want_height]
} else {
  set aspect_tolerance [expr {6 * 0.27}]
  set aspect_error [expr {$die_width - 6 * $die_height}]
  report aspect [expr {abs($aspect_error) <= $aspect_tolerance}] [format "die %.2f x %.2f um is %.3f:1, %.2f um from 6:1 in width (at most %.2f)" \
    $die_width $die_height [expr {$die_width / $die_height}] $aspect_error $aspect_tolerance]
}

# Sum cell and macro area over the core
# The outline is sized for 62% at RTL freeze, and taps, repair and the tree add up to ten points.
set max_utilization 72
set cell_area 0.0
set macro_area 0.0
set srams {}
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    if {$sram_layout eq "deep" && [regexp $sram_name_pattern $name -> lane]} {
      dict set srams $lane 0 $inst
    } elseif {$sram_layout ne "deep" && [regexp $sram_name_pattern $name -> lane slot]} {
      dict set srams $lane $slot $inst
    } else {
      report macros 0 "SRAM $name has no lane and slot in its name"
    }
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  # Leave out the spare flops, which are on no chain and have SE tied low
  if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      lappend flops $inst
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization <= $max_utilization}] [format "%.1f%%, at most %.0f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $max_utilization $cell_area $macro_area $core_area]

# Check the derivative's SRAMs: one a lane, flush with the south edge, pins facing the lane's logic, halo clear
# The lanes west of the centre are mirrored so that the pins on the master's west edge face east.
if {$sram_layout eq "deep"} {
  set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
  set sram_count 0
  set halo [expr {round($sram_halo * $dbu)}]
  dict for {lane slots} $srams {
    set inst [dict get $slots 0]
    incr sram_count
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_side [expr {[$pin_box xMin] > $centre ? "east" : "west"}]
    set want_orient [expr {$lane < $lanes / 2 ? "MY" : "R0"}]
    set want_side [expr {$lane < $lanes / 2 ? "east" : "west"}]
    set orient [$inst getOrient]
    report orientation [expr {$orient eq $want_orient && $pin_side eq $want_side}] \
      "lane $lane is $orient with pins $pin_side (wanted $want_orient, $want_side)"
    report flush [expr {[$box yMin] == [$core yMin]}] "lane $lane SRAM touches the south core edge"
    set intruders 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $halo && [$other_box xMin] < [$box xMax] + $halo
          && [$other_box yMax] > [$box yMin] - $halo && [$other_box yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
    report keepout [expr {$intruders == 0}] "lane $lane SRAM halo of $sram_halo um: $intruders cells inside"
  }
  report macros [expr {$sram_count == $lanes}] "$sram_count SRAMs for $lanes lanes"
} else {
  # Check the SRAM columns
  # The west column of a lane is mirrored so that the pins on the master's west edge face the lane's logic.
  set sram_count 0
  set columns {}
  dict for {lane slots} $srams {
    dict for {slot inst} $slots {
      incr sram_count
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_box [[$inst findITerm clk] getBBox]
      set pin_side [expr {[$pin_box xMin] > $centre ? "east" : "west"}]
      set want_orient [expr {$slot < 2 ? "MY" : "R0"}]
      set want_side [expr {$slot < 2 ? "east" : "west"}]
      set orient [$inst getOrient]
      report orientation [expr {$orient eq $want_orient && $pin_side eq $want_side}] \
        "lane $lane slot $slot is $orient with pins $pin_side (wanted $want_orient, $want_side)"
      dict lappend columns [list $lane [expr {$slot / 2}]] $box
    }
  }
  set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
  report macros [expr {$sram_count == 4 * $lanes}] "$sram_count SRAMs for $lanes lanes"

  # Check each column: flush with both long edges, and its gap blocked
  set blockages [$block getBlockages]
  dict for {key boxes} $columns {
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] south north
    set flush [expr {[$south yMin] == [$core yMin] && [$north yMax] == [$core yMax]}]
    report flush $flush "lane [lindex $key 0] column [lindex $key 1] touches both long core edges"
    set gap_lx [$south xMin]
    set gap_ux [$south xMax]
    set gap_ly [$south yMax]
    set gap_uy [$north yMin]
    set covered 0
    foreach blockage $blockages {
      set box [$blockage getBBox]
      if {[$box xMin] <= $gap_lx && [$box xMax] >= $gap_ux && [$box yMin] <= $gap_ly && [$box yMax] >= $gap_uy} {
        set covered 1
      }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $gap_lx && [$box xMin] < $gap_ux && [$box yMax] > $gap_ly && [$box yMin] < $gap_uy} {
        incr intruders
      }
    }
    report keepout [expr {$covered && $intruders == 0}] \
      "lane [lindex $key 0] column [lindex $key 1] gap: blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
  }
}

# Check pin sides and layers
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set want west }
  }
  foreach pattern $east_pins {
    if {[string match $pattern $name]} { set want east }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend wrong_layer $name
      }
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side "a long edge"
      }
      if {$side ne $want} {
        lappend wrong_side "$name on $side"
      }
    }
  }
}
report pins [expr {![llength $wrong_side]}] "[llength [$block getBTerms]] ports checked; misplaced: [expr {[llength $wrong_side] ? [lrange $wrong_side 0 9] : "none"}]"
set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clk_offset [expr {abs(([$clk_box yMin] + [$clk_box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
report clock_pin [expr {$clk_offset < 1.0}] [format "clk is %.2f um from the middle of the west edge" $clk_offset]

# Hold every pin to the pin plan
# A pin must be on its planned edge and layer, with its centre within 1 nm of its planned position.
set plan_path flow/pin_plan.csv
set planned {}
if {[file exists $plan_path]} {
  set plan_file [open $plan_path]
  foreach line [split [read -nonewline $plan_file] "\n"] {
    if {[string match #* $line] || [string match port,* $line]} continue
    lassign [split $line ,] port edge layer position
    dict set planned $port [list $edge $layer [expr {round($position * $dbu)}]]
  }
  close $plan_file
}
set differences {}
set unplanned [dict keys $planned]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $planned $name]} {
    lappend differences "$name is not in the plan"
    continue
  }
  set unplanned [lsearch -all -inline -exact -not $unplanned $name]
  lassign [dict get $planned $name] want_edge want_layer want_y
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend differences "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$edge ne $want_edge || $layer ne $want_layer || abs($y - $want_y) > $dbu / 1000.0} {
    lappend differences [format "%s %s %s at %.3f, planned %s %s at %.3f" $name $edge $layer [expr {$y / $dbu}] \
      $want_edge $want_layer [expr {double($want_y) / $dbu}]]
  }
}
foreach name $unplanned {
  lappend differences "$name is planned but has no pin"
}
if {![dict size $planned]} {
  lappend differences "no plan read from $plan_path"
}
report pin_plan [expr {![llength $differences]}] "[dict size $planned] planned pins, differences: [llength $differences]"
foreach difference [lrange $differences 0 4] {
  puts "check_floorplan:   $difference"
}

# Check routing layers: signals up to the top signal layer, the grid on M8 and M9
set signal_top_ok [expr {$top_signal eq "M7" && [lindex [split $clock_layers -] 1] eq "M7"}]
report layers $signal_top_ok "settings: signals $signal_layers, clocks $clock_layers"
report layers [expr {![llength $wrong_layer]}] "pins above $top_signal: [expr {[llength $wrong_layer] ? $wrong_layer : "none"}]"
set grid_layers_found {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend grid_layers_found [[$box getTechLayer] getName]
    }
  }
}
set grid_layers_found [lsort -unique $grid_layers_found]
set grid_ok 1
foreach layer $grid_layers {
  if {$layer ni $grid_layers_found} { set grid_ok 0 }
}
report layers $grid_ok "supply wires on [join $grid_layers_found {, }]"
set signal_wires_above 0
set def_file [open $layout]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(M\d)} $line] {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { incr signal_wires_above }
    }
  }
}
close $def_file
report layers [expr {$signal_wires_above == 0}] "$signal_wires_above signal wire segments above $top_signal"

# Trace the scan chains from scan_in to scan_out
# Repair may have put buffers or inverter pairs on any of these nets, so the trace passes through them.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_repeater $inst] || [is_scan_out_gate $inst $iterm])} {
        set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# Pass the AND that holds scan_out at 0 outside shift, when its other input is scan_en
proc is_scan_out_gate {inst iterm} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
      return [driven_by_scan_enable [$other getNet]]
    }
  }
  return 0
}

proc driven_by_scan_enable {net} {
  global enable_nets
  if {[dict exists $enable_nets $net]} {
    return [dict get $enable_nets $net]
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} { set found 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_repeater $inst]} {
      set found [driven_by_scan_enable [[$inst findITerm A] getNet]]
    }
  }
  dict set enable_nets $net $found
  return $found
}

set plain [llength [lsearch -all -glob [lmap inst $flops {[$inst getMaster] getName}] DFFHQN*]]
report scan_swap [expr {$plain == 0}] "[llength $flops] flops, $plain without scan, $spare_flops spare flops left out"
set enable_nets {}
set loose_enables 0
foreach inst $flops {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL" || ![driven_by_scan_enable [$se getNet]]} { incr loose_enables }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ends_at ""
  while {$net ne "NULL" && $length <= [llength $flops]} {
    lassign [next_in_chain $net 0] kind object
    if {$kind ne "flop"} {
      set ends_at [expr {$kind eq "port" ? $object : ""}]
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
  report scan_chain [expr {$length > 0 && $ends_at eq "scan_out\[$chain\]"}] "chain $chain: $length flops, ends at [expr {$ends_at eq "" ? "nothing" : $ends_at}]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report scan_balance [expr {$spread <= 1 && $chained == [llength $flops]}] \
  "$chained of [llength $flops] flops in $scan_chains chains, lengths differ by $spread"
report scan_enable [expr {$loose_enables == 0}] "$loose_enables scan flops without scan_en on SE"

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
