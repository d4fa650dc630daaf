# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place
set_dont_use $dont_use_cells
set_layers

# Buffer the ports and keep their nets
# Sign-off wants a cell between each switching port and the logic, and timing repair had rebuilt some of them away.
estimate_parasitics -placement
buffer_ports
set_dont_touch [get_nets -of_objects [get_ports -filter "name != clk && name != scan_en" *]]

# Repair slew, load and fan-out
repair_design_with_scan_enable

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_place.tcl]

save_stage detail_place
