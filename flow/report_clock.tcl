# Clock tree reports

set report_dir $flow_dir/reports
file mkdir $report_dir

# Report slack, skew and area
report_worst_slack -max -digits 1 > $report_dir/cts_wns.rpt
report_worst_slack -min -digits 1 > $report_dir/cts_whs.rpt
report_tns -digits 1 > $report_dir/cts_tns.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_design_area > $report_dir/cts_area.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_hold_paths.rpt
report_checks -path_delay min_max -path_group enable_broadcast -digits 1 > $report_dir/cts_enable_broadcast.rpt
foreach name {wns whs tns area} {
  puts "cts: [string trim [read [open $report_dir/cts_$name.rpt]]]"
}

# Measure insertion delay and the port registers against the mean
# The late arrival is read at SS and the early one at FF.
# Macros and clock gates are no sinks of the tree, and scan ports have no path in this mode.
proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

set registers [register_clock_pins [all_registers -edge_triggered -cells]]
set port_cells [concat \
  [get_fanout -from [get_ports {rst_n ingress_t* egress_tready}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {ingress_tready egress_t*}] -startpoints_only -only_cells]]
set port_pins [register_clock_pins [lsort -unique $port_cells]]
set out [open $report_dir/cts_latency.rpt w]
foreach {side property} {slow arrival_max_rise fast arrival_min_rise} {
  set times [lmap pin $registers {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_offsets [lmap pin $port_pins {expr {[get_property $pin $property] - $mean}}]
  puts $out [format "%s: insertion min %.1f mean %.1f max %.1f ps; port registers %d, from mean %.1f to %.1f ps" \
    $side [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $port_pins] \
    [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
}
close $out
puts "cts: [string map {\n {; }} [string trim [read [open $report_dir/cts_latency.rpt]]]]"
