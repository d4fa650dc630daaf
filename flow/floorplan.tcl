# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_verilog $flow_dir/synth.v
link_design pgu
read_sdc constraints/pgu_func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Size the outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_ux $die_uy]

# Place the SRAMs and insert the taps
if {$sram_layout eq "deep"} {
  source [file join [file dirname [info script]] floorplan_deep.tcl]
} else {
  # Find the SRAMs by lane and slot
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $sram_name_pattern $name -> lane slot]} {
      error "floorplan: SRAM $name has no lane and slot in its name"
    }
    dict set srams $lane $slot $inst
  }
  set lanes [dict size $srams]
  set sram_master [[lindex [dict values [dict get $srams 0]] 0] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
  set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
  puts "floorplan: $lanes lanes of [dict size [dict get $srams 0]] SRAMs"

  # Split the core into lanes
  # Each lane is an SRAM column, its logic column and a second SRAM column, with the centre between the halves.
  set lane_width [expr {($core_width - $ingress_region_width - $egress_region_width - $centre_region_width) / $lanes}]
  set logic_width [expr {$lane_width - 2 * $sram_width}]
  puts [format "floorplan: lane %.2f um, logic column %.2f um" $lane_width $logic_width]

  proc lane_origin {lane} {
    global core_lx ingress_region_width lane_width centre_region_width lanes
    set x [expr {$core_lx + $ingress_region_width + $lane * $lane_width}]
    if {$lane >= $lanes / 2} {
      set x [expr {$x + $centre_region_width}]
    }
    return $x
  }

  # Snap to the placement and M5 grids, towards the lane's logic
  # Neighbouring lanes' columns would otherwise stand 14 nm apart, which breaks the spacing of their obstructions.
  proc snap {value direction} {
    expr {[tcl::mathfunc::$direction [expr {$value / 0.432}]] * 0.432}
  }

  # Place each lane's SRAMs flush with the long edges
  # Slots 0 and 1 form the west column, mirrored so that their pins face east into the lane's logic.
  set north_y [expr {$core_uy - $sram_height}]
  set gaps {}
  dict for {lane slots} $srams {
    set west_x [snap [lane_origin $lane] ceil]
    set east_x [snap [expr {[lane_origin $lane] + $lane_width - $sram_width}] floor]
    dict for {slot inst} $slots {
      if {$slot < 2} {
        set x $west_x
        set orient MY
      } else {
        set x $east_x
        set orient R0
      }
      set y [expr {$slot % 2 ? $north_y : $core_ly}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
    }
    lappend gaps $west_x $east_x
  }

  # Block the gap between the two SRAMs of each column
  # Rows that short get no taps, so the gap is kept as a routing channel only.
  foreach x $gaps {
    set gap_lx [expr {round(($x - $sram_halo) * $dbu)}]
    set gap_ux [expr {round(($x + $sram_width + $sram_halo) * $dbu)}]
    set gap_ly [expr {round(($core_ly + $sram_height) * $dbu)}]
    set gap_uy [expr {round($north_y * $dbu)}]
    odb::dbBlockage_create $block $gap_lx $gap_ly $gap_ux $gap_uy
  }
  puts "floorplan: [llength $gaps] SRAM gaps blocked"

  # Insert taps
  # A vertical halo wider than half the gap removes the gap's rows as well.
  set gap_height [expr {$north_y - $core_ly - $sram_height}]
  tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo \
    -halo_width_y [expr {$gap_height / 2 + 0.27}]
}

# Lay out the spare cells
source [file join [file dirname [info script]] spares.tcl]

# Read the pin plan
set planned {}
set plan_file [open [file join [file dirname [info script]] pin_plan.csv]]
foreach line [split [read -nonewline $plan_file] "\n"] {
  if {[string match #* $line] || [string match port,* $line]} continue
  lassign [split $line ,] port edge layer position
  dict set planned $port [list $edge $layer $position]
}
close $plan_file

# Check that the plan and the ports agree
foreach bterm [$block getBTerms] {
  if {![dict exists $planned [$bterm getName]]} {
    error "floorplan: port [$bterm getName] has no row in the pin plan"
  }
}
foreach port [dict keys $planned] {
  if {[$block findBTerm $port] eq "NULL"} {
    error "floorplan: the pin plan names $port, which is no port"
  }
}

# Place every pin from the plan
dict for {port pin} $planned {
  lassign $pin edge layer position
  set size [dict get $pin_sizes $layer]
  set half_length [expr {[lindex $size 0] / 2}]
  set x [expr {$edge eq "west" ? $half_length : $die_ux - $half_length}]
  place_pin -pin_name $port -layer $layer -location [list $x $position] -pin_size $size -force_to_die_boundary
}
puts "floorplan: [dict size $planned] pins placed from the pin plan"

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
