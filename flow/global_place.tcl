# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap
set_dont_use $dont_use_cells
set_layers

# Place for timing with ideal clocks
global_placement -timing_driven -density $place_density

# Stitch the chains by place, then settle the new nets
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density

save_stage global_place
