# Metal-only ECO on the spare cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
file mkdir $flow_dir
read_db $::env(ECO_BASE_DIR)/eco_route.odb
read_sdc constraints/pgu_func.sdc
set_dont_use $dont_use_cells
set_layers
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Find a net by its name in the patch
# A base register pin or an input port stands for every copy of its net behind buffers, and the copy whose
# driver stands nearest the patch cell is taken, so the patch loads a nearby buffer and not a long wire.
proc patch_net {spec inst_name} {
  global block
  lassign [split $spec :] kind detail
  set rest [join [lrange [split $spec :] 2 end] :]
  if {$kind eq "new"} {
    set net [$block findNet $detail]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $detail]
    }
    return $net
  } elseif {$kind eq "base" && $detail eq "cell"} {
    set slash [string last / $rest]
    set inst [$block findInst [string range $rest 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco spare: no instance [string range $rest 0 [expr {$slash - 1}]] in the base layout"
    }
    set net [[$inst findITerm [string range $rest [expr {$slash + 1}] end]] getNet]
  } elseif {$kind eq "base" && $detail eq "port"} {
    set net [[$block findBTerm $rest] getNet]
  } else {
    error "eco spare: unread net $spec"
  }
  if {$net eq "NULL"} {
    error "eco spare: $spec has no net"
  }

  # Collect the copies behind buffers and inverter pairs
  set found [list [list $net 0]]
  set copies [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] current parity
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![$iterm isInputSignal] || [$load isDoNotTouch]} continue
      if {[string match BUF* $master]} {
        set next [list [[$load findITerm Y] getNet] $parity]
      } elseif {[string match INV* $master]} {
        set next [list [[$load findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        continue
      }
      lappend found $next
      if {[lindex $next 1] == 0} {
        lappend copies [lindex $next 0]
      }
    }
  }

  # Take the copy driven nearest the patch cell
  lassign [[$block findInst $inst_name] getLocation] x y
  set best {}
  foreach copy $copies {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [$copy getBTerms] 0] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $copy $distance]
    }
  }
  return [lindex $best 0]
}

# Move one pin onto a net, and note both nets for rerouting
proc move_pin {inst_name pin net} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco spare: no instance $inst_name"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco spare: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  puts "eco spare: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Open the incremental route before any connection changes
global_route -start_incremental
set touched {}
set patch_cells {}
set renamed {}

# Apply the patch
# A rewire line moves a pin of a base register whose next state changed, and an output line feeds the port's
# output buffer from the new logic.
set file [open $::env(ECO_PATCH_FILE)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco spare: $name is not a spare $master"
      }
      lappend patch_cells $name
    }
    register {
      lassign $words - register name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco spare: $name is not a spare $master"
      }
      lappend patch_cells $name
      dict set renamed $name $register
    }
    connect - rewire {
      lassign $words - name pin spec
      move_pin $name $pin [patch_net $spec $name]
    }
    output {
      lassign $words - port spec
      set port_net [[$block findBTerm $port] getNet]
      set buffer {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco spare: $port has no output buffer"
      }
      move_pin [$buffer getName] A [patch_net $spec [$buffer getName]]
    }
    default {
      error "eco spare: unread patch line: $line"
    }
  }
}
close $file

# Follow a net back through buffers to its source
proc buffer_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Trace a chain back from its scan_en gate, and return its last flop's output pin and its length
proc chain_of {gate} {
  global scan_enable_net
  set input {}
  foreach pin {A B} {
    if {[buffer_source [[$gate findITerm $pin] getNet]] ne $scan_enable_net} {
      set input [$gate findITerm $pin]
    }
  }
  if {$input eq ""} {
    error "eco spare: [$gate getName] has no chain input"
  }
  set driver [[$input getNet] getFirstOutput]
  set last {}
  set length 0
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      if {$last eq ""} {
        set last $driver
      }
      incr length
      set next [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set next [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {[llength [$next getBTerms]] > 0} {
      break
    }
    set driver [$next getFirstOutput]
  }
  return [list $input $last $length]
}

# Stitch each new flop to the end of the shortest chain, the nearest of those
# The flop takes the chain's last bit on SI and drives the chain's scan_en gate, so the chain grows by one and
# scan_out stays low in functional mode.
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach {name register} $renamed {
  set flop [$block findInst $name]
  lassign [$flop getLocation] flop_x flop_y
  set chains {}
  foreach gate [$block getInsts] {
    if {![string match scan_out_gate_* [$gate getName]]} continue
    lassign [chain_of $gate] input last length
    lassign [[$last getInst] getLocation] last_x last_y
    lappend chains [list $input $last $length [expr {abs($last_x - $flop_x) + abs($last_y - $flop_y)}] [$gate getName]]
    puts "eco spare: chain at [$gate getName] holds $length flops and ends at [[$last getInst] getName]"
  }
  if {[llength $chains] == 0} {
    error "eco spare: no scan_out gate found"
  }
  set chosen [lindex [lsort -integer -index 3 [lsort -integer -index 2 $chains]] 0]
  set shortest [lindex [lsort -integer -index 2 $chains] 0 2]
  foreach chain [lsort -integer -index 3 $chains] {
    if {[lindex $chain 2] == $shortest} {
      set chosen $chain
      break
    }
  }
  lassign $chosen input last length distance gate_name
  set chain_net [$input getNet]
  set enable_net [[[$last getInst] findITerm SE] getNet]
  puts "eco spare: $name joins the chain at $gate_name after [[$last getInst] getName], $length flops before"
  move_pin $name SI $chain_net
  move_pin $name SE $enable_net
  move_pin $gate_name [[$input getMTerm] getName] [[$flop findITerm QN] getNet]
}

# Give each new register its RTL name
foreach {name register} $renamed {
  [$block findInst $name] rename $register
  puts "eco spare: $name renamed $register"
}

# Keep the patch cells as they are
set final_cells {}
foreach name $patch_cells {
  set inst [$block findInst [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
  lappend final_cells [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Remove the touched nets' wires and route them again
set names [lsort [dict keys $touched]]
puts "eco spare: [llength $names] nets to reroute ([join $names { }])"
foreach name $names {
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_spare_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/eco_spare_drc.rpt]]]]
puts "eco spare: $violations router violations"

# Report slack on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/eco_spare_wns.rpt
report_worst_slack -min -digits 1 > $report_dir/eco_spare_whs.rpt
report_tns -digits 1 > $report_dir/eco_spare_tns.rpt
foreach name {wns whs tns} {
  puts "eco spare: [string trim [read [open $report_dir/eco_spare_$name.rpt]]]"
}
report_checks -path_delay min_max -through [get_nets -of_objects [get_pins -of_objects [get_cells $final_cells] -filter "direction == output"]] \
  -digits 1 > $report_dir/eco_spare_paths.rpt

save_stage eco_spare
write_verilog $flow_dir/eco_spare.v
