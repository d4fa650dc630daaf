# Libraries and design

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read the views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef

# Setup is judged at SS and hold at FF
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_*.lib]
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_macro.lib
}

# Load the previous stage
proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_sdc constraints/pgu_func.sdc
}

# Save a stage for the next one and for sign-off
proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
  puts "saved $stage"
}

# Wire values and layers
proc set_layers {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Run the tool's own steps for a stage, where the tool gives them
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Repair slew and load with scan_en free
# The timer gives a net under case analysis no slew, while sign-off holds the scan_en tree to the slew limit.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Span of each unit's region along the strip, in database units
# The ingress, the egress and the centre lie between the SRAM columns, and each lane's logic between its own two.
proc unit_spans {block} {
  if {$::sram_layout eq "deep"} {
    return [deep_unit_spans $block]
  }
  set halo [expr {round($::sram_halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    regexp $::sram_name_pattern $name -> lane slot
    set box [$inst getBBox]
    dict set columns $lane [expr {$slot / 2}] [list [$box xMin] [$box xMax]]
  }
  set lanes [dict size $columns]
  set spans [dict create ingress [list [$core xMin] [expr {[lindex [dict get $columns 0 0] 0] - $halo}]]]
  dict for {lane sides} $columns {
    dict set spans lane$lane [list [expr {[lindex [dict get $sides 0] 1] + $halo}] [expr {[lindex [dict get $sides 1] 0] - $halo}]]
  }
  set centre_west [lindex [dict get $columns [expr {$lanes / 2 - 1}] 1] 1]
  set centre_east [lindex [dict get $columns [expr {$lanes / 2}] 0] 0]
  dict set spans centre [list [expr {$centre_west + $halo}] [expr {$centre_east - $halo}]]
  dict set spans egress [list [expr {[lindex [dict get $columns [expr {$lanes - 1}] 1] 1] + $halo}] [$core xMax]]
  return $spans
}

# Span of each unit's region in the derivative, in database units
# The regions follow from the core and the settings alone: the ingress, the lanes west of the centre, the centre,
# the lanes east of it and the egress. Each lane's region holds its SRAM and its logic column.
proc deep_unit_spans {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr lanes }
  }
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set lane_width [expr {($core_ux - $core_lx - $::ingress_region_width - $::egress_region_width - $::centre_region_width) / $lanes}]
  set x [expr {$core_lx + $::ingress_region_width}]
  set spans [dict create ingress [list [$core xMin] [expr {round($x * $dbu)}]]]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
      dict set spans centre [list [expr {round($x * $dbu)}] [expr {round(($x + $::centre_region_width) * $dbu)}]]
      set x [expr {$x + $::centre_region_width}]
    }
    dict set spans lane$lane [list [expr {round($x * $dbu)}] [expr {round(($x + $lane_width) * $dbu)}]]
    set x [expr {$x + $lane_width}]
  }
  dict set spans egress [list [expr {round($x * $dbu)}] [$core xMax]]
  return $spans
}
