# Global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set_dont_use $dont_use_cells
set_layers
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment $column_layer $column_layer_adjustment

# Route and keep the congestion map
set report_dir $flow_dir/reports
file mkdir $report_dir
file delete -force $report_dir/global_route_congestion.rpt
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose

# Repair on routed wires
estimate_parasitics -global_routing
repair_design_with_scan_enable
repair_timing -setup -setup_margin $routed_setup_margin

# Give the SRAM inputs more hold margin
# With both corners loaded, the fast corner times the SRAM write data up to 6 ps better than a session that loads
# the fast corner alone, as sign-off and the SRAM path check do. The SRAM clock pins therefore take 8 ps of hold
# uncertainty over the SDC's 8 ps while hold is repaired.
set sram_hold_margin 8
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Report slack and overflow
report_worst_slack -max -digits 1 > $report_dir/global_route_wns.rpt
report_worst_slack -min -digits 1 > $report_dir/global_route_whs.rpt
report_tns -digits 1 > $report_dir/global_route_tns.rpt
report_design_area > $report_dir/global_route_area.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/global_route_paths.rpt
report_checks -path_delay min_max -path_group enable_broadcast -digits 1 > $report_dir/global_route_enable_broadcast.rpt
foreach name {wns whs tns area} {
  puts "global route: [string trim [read [open $report_dir/global_route_$name.rpt]]]"
}
source [file join [file dirname [info script]] report_congestion.tcl]

save_stage global_route
