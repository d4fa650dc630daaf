# Functional mode

# Core clock
# The period in ps comes from PERIOD_PS where the flow or sign-off sets one.
set period [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 666}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Capture runs in this mode, and shift has its own constraints, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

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

# Ingress
set ingress_inputs [get_ports {ingress_tdata[*] ingress_tuser[*] ingress_tlast ingress_tvalid}]
set_input_delay {*}$outside -max 285 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 320 [get_ports ingress_tready]
set_output_delay {*}$outside -min 0 [get_ports ingress_tready]

# Egress
set_input_delay {*}$outside -max 355 [get_ports egress_tready]
set_input_delay {*}$outside -min 0 [get_ports egress_tready]
set egress_outputs [get_ports {egress_tdata[*] egress_tuser egress_tlast egress_tvalid}]
set_output_delay {*}$outside -max 320 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Reset and scan
set static_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 285 $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs
set_output_delay {*}$outside -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Enable and broadcast endpoints
# The global enable and the buses to every lane cross the strip, so they are reported as a group of their own.
set enable_registers [get_cells {u_control.run_* u_ingress.run$* u_egress.run$*}]
# Every clock gate is the cell u_cell of the gate wrapper, whatever the wrapper's own instance is called.
set gate_enables [get_pins {*.u_cell/ENA}]
set sram_enables [get_pins {*.u_sram.u_ram/ce_in}]
set bus_registers [get_cells {*.tuple_control_q* *.tuple_data_q* lane_factor_*}]
set lane_captures [get_cells {*.u_lane.capture_* *.u_lane.beta_next* *.u_lane.gamma_next* *.u_lane.factor_words*}]
group_path -name enable_broadcast -to [concat $enable_registers $gate_enables $sram_enables $bus_registers $lane_captures]
