# Functional mode

# Core clock
create_clock -name core_clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Capture runs in this mode, and shift has its own constraints, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
set gate_enables [get_pins {*.u_clock_gate.u_cell/ENA}]
set sram_enables [get_pins {*.u_sram.u_ram/ce_in}]
set bus_registers [get_cells {*.tuple_control_q* *.tuple_data_q* lane_factor_*}]
set lane_captures [get_cells {*.u_lane.capture_* *.u_lane.beta_next* *.u_lane.gamma_next* *.u_lane.factor_words*}]
group_path -name enable_broadcast -to [concat $enable_registers $gate_enables $sram_enables $bus_registers $lane_captures]
