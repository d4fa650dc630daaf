# Placement reports

set report_dir $flow_dir/reports
file mkdir $report_dir

# Report slack and area
report_worst_slack -max -digits 1 > $report_dir/detail_place_wns.rpt
report_tns -digits 1 > $report_dir/detail_place_tns.rpt
report_design_area > $report_dir/detail_place_area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/detail_place_paths.rpt
report_checks -path_delay max -path_group enable_broadcast -digits 1 > $report_dir/detail_place_enable_broadcast.rpt
foreach name {wns tns area} {
  puts "detail place: [string trim [read [open $report_dir/detail_place_$name.rpt]]]"
}

# Group the worst paths by the modules at their ends
proc module_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set name [get_full_name [$pin instance]]
  set cut [string last . $name]
  if {$cut < 0} {
    return top
  }
  string range $name 0 [expr {$cut - 1}]
}

set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
set ranked [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]]
set groups {}
foreach path [lmap entry [lrange $ranked 0 19] {lindex $entry 0}] {
  set key [list [module_of [get_property $path startpoint]] [module_of [get_property $path endpoint]]]
  dict lappend groups $key [get_property $path slack]
}
set out [open $report_dir/detail_place_worst_paths.rpt w]
puts $out [format "%-40s %-40s %5s %8s" start end paths worst]
dict for {key slacks} $groups {
  puts $out [format "%-40s %-40s %5d %8.1f" {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $out

# Count cells by threshold voltage
set cells 0
set slvt 0
set lvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  if {[string match *_L $master]} { incr lvt }
}
set out [open $report_dir/detail_place_vt.rpt w]
puts $out "cells $cells"
puts $out [format "lvt_share_pct %.1f" [expr {100.0 * $lvt / $cells}]]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $out
puts "detail place: [string map {\n {, }} [string trim [read [open $report_dir/detail_place_vt.rpt]]]]"
