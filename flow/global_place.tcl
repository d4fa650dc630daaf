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
set halo [expr {round($sram_halo * $dbu)}]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  regexp $sram_name_pattern $name -> lane slot
  set box [$inst getBBox]
  dict set columns $lane [expr {$slot / 2}] [list [$box xMin] [$box xMax]]
}
set lanes [dict size $columns]
set spans [dict create ingress [list [$core xMin] [expr {[lindex [dict get $columns 0 0] 0] - $halo}]]]
dict for {lane sides} $columns {
  dict set spans lane$lane [list [expr {[lindex [dict get $sides 0] 1] + $halo}] [expr {[lindex [dict get $sides 1] 0] - $halo}]]
}
set centre_west [lindex [dict get $columns [expr {$lanes / 2 - 1}] 1] 1]
set centre_east [lindex [dict get $columns [expr {$lanes / 2}] 0] 0]
dict set spans centre [list [expr {$centre_west + $halo}] [expr {$centre_east - $halo}]]
dict set spans egress [list [expr {[lindex [dict get $columns [expr {$lanes - 1}] 1] 1] + $halo}] [$core xMax]]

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
