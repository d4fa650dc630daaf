# Spare-cell mapping of an ECO cone

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 1

# Read the slow corner of the spare cells' Vt
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}

# Allow the spare masters alone
set_dont_use -quiet *
unset_dont_use $::env(ECO_SPARE_MASTERS)

# Map the cone for area, with no port buffers
read_rtl -top eco_cone $::env(ECO_CONE)
set_port_buffer -none
synthesize -goal area
report_cell_usage -flat
write_netlist $::env(ECO_MAPPED)
