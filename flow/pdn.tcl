# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and the M8 and M9 mesh
# Nothing of the grid lies on M6 or M7, which the buses need across the SRAM columns.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the stacks
# The default arrays break the V6 spacing rule in the M5 to M8 stack, and the wire rules between M8 and M9.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
