# Scan shift mode

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM at its corner
# The SRAM's view is typical only, so its delays take the spread of the kit's own cells between TT and the
# corner, late at SS and early at FF, with the 5% derate on top and never less than 10%. Its setup and hold
# checks grow on their pessimistic side. A session with several corners loaded takes the late side from SS
# and the early side from FF, where each binds. Columns: early delay, late delay, setup check, hold check.
set sram_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "all"}]
set sram_scales {
  SS  {0.90 1.71 2.02 2.25}
  TT  {0.90 1.10 1.10 1.10}
  FF  {0.62 1.10 1.53 1.40}
  all {0.62 1.71 2.02 1.40}
}
lassign [dict get $sram_scales $sram_corner] sram_early sram_late sram_setup sram_hold
set srams [get_lib_cells */fakeram7_*]
if {![llength $srams]} {
  error "no SRAM cell is loaded, so the SRAM scales would apply to nothing"
}
set_timing_derate -early $sram_early -cell_delay $srams
set_timing_derate -late $sram_late -cell_delay $srams
set_timing_derate -late $sram_setup -cell_check $srams
set_timing_derate -early $sram_hold -cell_check $srams

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
