# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap
set_dont_use $dont_use_cells
set_layers

# Hold each unit's cells to its own column
# Left free, the placer has moved whole lanes one column east, which sends the SRAM buses of a lane across
# its neighbour's columns. The regions follow the SRAM columns that the floorplan placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spans [unit_spans $block]

# Sort every cell into a unit, by name or else by the registers that it feeds
# The router's regions are closed to every cell outside them, so each cell must belong to one.
set assign_file $flow_dir/units.txt
exec python3 scripts/unit_sizes.py $flow_dir/scan_swap.def --assign $assign_file >@ stdout
set unit_of [dict create]
set assign [open $assign_file]
while {[gets $assign line] >= 0} {
  dict set unit_of [lindex $line 0] [lindex $line 1]
}
close $assign

set regions {}
dict for {unit span} $spans {
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]
  $region setRegionType INCLUSIVE
  dict set regions $unit $region
}
set held [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue

  # Give a tap the region that it stands in
  if {[$inst isFixed]} {
    set x [lindex [$inst getLocation] 0]
    dict for {unit span} $spans {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        [dict get $regions $unit] addInst $inst
      }
    }
    continue
  }
  set unit [dict get $unit_of [string map {\\ {}} [$inst getName]]]
  switch -glob -- $unit {
    lane_* { set region [string map {_ {}} $unit] }
    ingress - egress { set region $unit }
    scan_ports { set region egress }
    default { set region centre }
  }
  [dict get $regions $region] addInst $inst
  dict incr held $region
}
dict for {unit span} $spans {
  puts [format "global place: %s region %.2f to %.2f um, %d cells held" $unit \
    [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}] [expr {[dict exists $held $unit] ? [dict get $held $unit] : 0}]]
}

# Place each unit in its region, on wire length alone
# Timing-driven placement buffers nets, and a new buffer belongs to no region, so the regions go first.
global_placement -density $place_density

# Free the cells again, so that repair and the tree can place buffers anywhere
dict for {unit region} $regions {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Refine for timing with ideal clocks
global_placement -incremental -timing_driven -density $place_density

# Stitch the chains by place, then settle the new nets
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density

save_stage global_place
