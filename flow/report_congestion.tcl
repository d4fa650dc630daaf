# Congestion at the SRAM columns

# Count the overflowed gcells that lie over an SRAM column or its gap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set at_columns 0
set elsewhere 0

# The router writes the report only where overflow is left, and the stage removes an old one first
set report_file $report_dir/global_route_congestion.rpt
if {![file exists $report_file]} {
  puts "global route: no congestion report, so no overflow is left"
  set report_file /dev/null
}
set congestion [open $report_file]
while {[gets $congestion line] >= 0} {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> lx ly ux uy]} continue
  set x [expr {($lx + $ux) / 2.0 * $dbu}]
  set inside 0
  foreach column $columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} { set inside 1 }
  }
  if {$inside} { incr at_columns } else { incr elsewhere }
}
close $congestion
puts "global route: overflowed gcells at SRAM columns $at_columns, elsewhere $elsewhere"
