# Flow settings

# Outline
# Rows, sites and margins give a 6:1 die of 660.96 x 110.16 um, 61% utilization of the frozen netlist with scan.
# A row count that is a multiple of 8 puts both SRAM rows of a column on the M4 track grid.
set site_width 0.054
set row_height 0.27
set core_rows 392
set core_sites 12200
set core_margin_x 1.08
set core_margin_y 2.16

# Floorplan regions, west to east
# The centre holds the scan unit, about 3,900 um2 of cells, at the placement density.
set ingress_region_width 19.08
set egress_region_width 19.08
set centre_region_width 64.0
set sram_layout columns
set sram_name_pattern {region\[(\d+)\].*\[(\d+)\]}
set sram_halo 2.0
set tap_distance 25

# Grid stacks left out inside each SRAM's pin edge and beyond each column gap
set sram_stack_clearance 3.5
set sram_gap_clearance 3.0

# Spare cells
# A group holds the design's most used cells of each kind, a scan flop and a clock gate, all in RVT but for the
# clock gate, which is the one of the clock-gate wrapper. Groups stand on a grid of five rows and about 20 um
# columns in every unit's region, about 1% of the placed cells.
set spare_cells {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
  ICGx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_grid_rows 5
set spare_pitch 20.0
set spare_group_width 4.0
# Farthest that a logic cell may stand from the centre of the nearest group (um)
set spare_max_distance 20.0

# Pins
set west_pins {clk rst_n ingress_tdata* ingress_tuser* ingress_tlast ingress_tvalid ingress_tready scan_en scan_in*}
set east_pins {egress_tdata* egress_tuser egress_tlast egress_tvalid egress_tready scan_out*}
set pin_layers {M4 M6}
# Consecutive pins of a group alternate between the pin layers at the least common multiple of their track
# pitches, so each layer's pins stand a whole number of its tracks apart. Groups on an edge are about 2 um apart.
set pin_pitch 0.192
set pin_group_gap 2.0
# A pin is as wide as its layer's wire, and long enough for the layer's minimum area in whole pairs of
# nanometres, so that it centres on its location (length, width).
set pin_sizes {M4 {0.084 0.024} M6 {0.070 0.032}}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set grid_layers {M8 M9}

# Scan
set scan_chains 8

# Placement and repair
# DFFHQx4 has no scan twin. Scan flops and clock gates stay free here, so that repair can size them.
# AO211x2 breaks the DRC deck's GATE.ACTIVE.S.4 inside its own drawing in every placement of run pins-1.
set place_density 0.62
set setup_margin 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* DFFASRHQN* DFF*_R DFF*_SL AO211x2_ASAP7*}

# Clock tree and the repairs behind it
# Sign-off's extraction read up to 20 ps of slack and 0.2 ns of slew worse than the flow's on routed wires,
# so repair keeps a margin on both.
set routed_setup_margin 20
set slew_margin 20
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_max_skew 25
set hold_margin 5

# Routing
set routing_adjustment 0.25
# M6 is the only horizontal layer over the SRAM columns, where no pin needs room, so it keeps a smaller reserve.
set column_layer M6
set column_layer_adjustment 0.1
set route_time_limit 5400
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Derivative
# The derivative's own file overrides the settings that differ.
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne "pgu"} {
  source [file join [file dirname [info script]] settings_[string map {pgu_ {}} $::env(DESIGN)].tcl]
}
