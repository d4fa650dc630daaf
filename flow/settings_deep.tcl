# Derivative settings

# Outline
# The strip keeps the unit's 110.16 um height, and its length comes from 62% utilization of the derivative's
# netlist with scan.
set core_sites 8006

# Floorplan regions, west to east
# Each lane holds one deep SRAM flush with the south edge at its outer end, and its logic column beside it.
set sram_layout deep
set sram_name_pattern {region\[(\d+)\]\.u_lane\.deep\.u_sram}
set centre_region_width 60.0
