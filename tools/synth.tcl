# Synthesis of the grand-product unit

set out_dir $::env(FLOW_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first for the units
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set sram $::env(SRAM_MACRO)
read_liberty $lib_dir/$sram.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/$sram.lef

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the scan swap replaces by SDFH.
# Scan flops and clock gates come only from the swap and the RTL's own instances.
# Flops stay LVT, the Vt of the clock gates, to keep clock-to-output alike across the strip.
# AO211x2 breaks the DRC deck's GATE.ACTIVE.S.4 inside its own drawing wherever it is placed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* DFFASRHQN* DFF*_R DFF*_SL AO211x2_ASAP7*}

# Keep SLVT for the late paths
# Each leakier twin counts this share larger, which pushes repair-free logic to LVT and RVT.
set_layout_estimate -figures {leak_price 0.12}

# Keep every register of the source
# Registers that are constant or equal from reset would otherwise merge, which the RTL check cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top pgu -parameter LANES=$::env(LANES) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build for the clock
synthesize -stages $out_dir/synth_stages
report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v

# Count cells as sign-off does
set all_cells [get_cells *]
set buffers [get_cells -filter "ref_name =~ BUF* || ref_name =~ HB* || ref_name =~ TIE*"]
set registers [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set slvt [get_cells -filter "ref_name =~ *_SL"]
set lvt [get_cells -filter "ref_name =~ *_L"]
set macros [get_cells -filter "ref_name =~ fakeram*"]
set counts [open $out_dir/synth_counts.txt w]
puts $counts "synth_cells [llength $all_cells]"
puts $counts "logic_cells [expr {[llength $all_cells] - [llength $buffers]}]"
puts $counts "registers [llength $registers]"
puts $counts "macros [llength $macros]"
puts $counts "lvt_cells [llength $lvt]"
puts $counts "slvt_cells [llength $slvt]"
puts $counts "slvt_share_pct [format %.1f [expr {100.0 * [llength $slvt] / [llength $all_cells]}]]"
close $counts
puts [string trim [read [open $out_dir/synth_counts.txt]]]
