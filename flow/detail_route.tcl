# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage global_route
set_dont_use $dont_use_cells
set_layers

# Route, and leave the violations for the record
set report_dir $flow_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/detail_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
run_hook detail_route

# Fill the rows
filler_placement $filler_cells

# Reconnect the supplies
# Placement marks every port net do-not-touch, the supplies too, and global_connect then skips them.
# A loaded stage also does not carry the connection rules, so they are declared again.
foreach supply {VDD VSS} {
  [[ord::get_db_block] findNet $supply] setDoNotTouch 0
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Report slack on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/detail_route_wns.rpt
report_worst_slack -min -digits 1 > $report_dir/detail_route_whs.rpt
report_tns -digits 1 > $report_dir/detail_route_tns.rpt
report_design_area > $report_dir/detail_route_area.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/detail_route_paths.rpt
report_checks -path_delay min_max -path_group enable_broadcast -digits 1 > $report_dir/detail_route_enable_broadcast.rpt
foreach name {wns whs tns area} {
  puts "detail route: [string trim [read [open $report_dir/detail_route_$name.rpt]]]"
}
set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/detail_route_drc.rpt]]]]
puts "detail route: $violations router violations"

save_stage detail_route
write_verilog $flow_dir/detail_route.v
