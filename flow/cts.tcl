# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place
set_dont_use $dont_use_cells
set_layers

# Estimate clock wires on M5, whose resistance the platform's average overstates
set_wire_rc -clock -layer M5

# Build one tree for gated and ungated sinks
# The SRAMs hang on it behind their own clock gates, so they are balanced with the registers.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -apply_ndr root_only

# Time against the built tree
# The port budgets count from the mean arrival at the registers, which exists only from here on.
set ::clock_tree_built 1
read_sdc constraints/pgu_func.sdc
estimate_parasitics -placement

# Repair slew again, since the tree moved and copied clock gates on the scan_en tree
repair_design_with_scan_enable

# Repair setup, then hold at FF
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_clock.tcl]
save_stage cts
