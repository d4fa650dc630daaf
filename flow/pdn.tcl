# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
# No strap lies on M6 or M7, which the buses need across the SRAM columns.
# The M5 pairs stand 2.7 um apart: beside an SRAM halo the rails alone fed a clock buffer from 4 um away.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Keep the M8 straps narrow and close
# A stack from M5 to M8 leaves an M6 pad as tall as the M8 strap. M6 may be at most 0.64 um tall and not
# a multiple of 64 nm, so the straps are 0.544 um wide, one every 5.4 um, with one near each long edge.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4

# Feed M8 from M9 every 10.8 um
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.6

# Connect the layers
# The default arrays break the V6 spacing rule in the M5 to M8 stack, and the wire rules between M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
