# Routing ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage detail_route
set_dont_use $dont_use_cells
set_layers
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Read markers from a router report
# Each marker is a list of its net names, followed by its box in um.
proc read_markers {report} {
  set markers {}
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      set names {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [regsub -all {net:} [regexp -all -inline {net:\S+} $sources] {}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $names [list $x1 $y1 $x2 $y2]]
    }
  }
  close $file
  return $markers
}

# Collect the nets of a marker list
proc marker_nets {markers} {
  set names {}
  foreach marker $markers {
    lappend names {*}[lindex $marker 0]
  }
  return [lsort -unique $names]
}

# Test two boxes for overlap
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 <= $by2 && $ay2 >= $by1}
}

# Collect nets with wire within a margin of the markers
# Only nets whose pins span the region are scanned shape by shape, because dbWire gives no usable box in Tcl.
proc nets_near_markers {markers margin} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set windows {}
  foreach marker $markers {
    lassign [lindex $marker 1] x1 y1 x2 y2
    lappend windows [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }

  set names {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set span [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    set candidate 0
    foreach window $windows {
      if {[boxes_overlap $span $window]} {
        set candidate 1
      }
    }
    if {!$candidate} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape] && [lsearch -exact $names [$net getName]] < 0} {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach window $windows {
        if {[boxes_overlap $rect $window]} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Remove the wires of a net set and route it again
proc reroute_nets {names} {
  global_route -start_incremental
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: no net $name in the design"
    }
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco_route_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
}

# Count markers in a router report
proc count_markers {report} {
  set file [open $report]
  set count [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  return $count
}

# Reroute the nets named in the detailed route's markers
set markers [read_markers $report_dir/detail_route_drc.rpt]
set names [marker_nets $markers]
puts "eco route: [llength $markers] markers on [llength $names] nets ([join $names { }])"
if {[llength $markers] > 0 && [llength $names] == 0} {
  error "eco route: no nets read from the markers in $report_dir/detail_route_drc.rpt"
}
if {[llength $markers] > 0} {
  reroute_nets $names
  set violations [count_markers $report_dir/eco_route_drc.rpt]
} else {
  close [open $report_dir/eco_route_drc.rpt w]
  set violations 0
}
puts "eco route: $violations router violations after the first pass"

# Widen to every net within half a micron of the markers and try once more
# The second pass starts from the detailed route's markers too, since a repaired spot may move.
if {$violations > 0} {
  lappend markers {*}[read_markers $report_dir/eco_route_drc.rpt]
  set wider [lsort -unique [concat [marker_nets $markers] [nets_near_markers $markers 0.5]]]
  puts "eco route: widening to [llength $wider] nets ([join $wider { }])"
  reroute_nets $wider
  set violations [count_markers $report_dir/eco_route_drc.rpt]
}

# Fill the rows and reconnect the supplies
# The connection rules are declared again, because a loaded stage does not carry them.
filler_placement $filler_cells
# Release the supplies, which the port protection of placement marks as do-not-touch
foreach supply {VDD VSS} {
  [[ord::get_db_block] findNet $supply] setDoNotTouch 0
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Report slack on extracted wires
# A session that routed without repair holds no parasitics for timing, so the extraction is annotated at once.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/eco_route_wns.rpt
report_worst_slack -min -digits 1 > $report_dir/eco_route_whs.rpt
foreach name {wns whs} {
  puts "eco route: [string trim [read [open $report_dir/eco_route_$name.rpt]]]"
}
puts "eco route: $violations router violations"

save_stage eco_route
write_verilog $flow_dir/eco_route.v
