# Deep SRAM placement

# Find each lane's SRAM
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $sram_name_pattern $name -> lane]} {
    error "floorplan: SRAM $name has no lane in its name"
  }
  dict set srams $lane $inst
}
set lanes [dict size $srams]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set spans [unit_spans $block]
lassign [dict get $spans lane0] lane_lx lane_ux
set lane_width [expr {($lane_ux - $lane_lx) / double($dbu)}]
puts [format "floorplan: %d lanes of one SRAM, lane %.2f um, logic column %.2f um" $lanes $lane_width \
  [expr {$lane_width - $sram_width - 2 * $sram_halo}]]

# Place each SRAM flush with the south edge at the outer end of its lane
# The lanes west of the centre are mirrored (MY) and those east of it are not (R0), so every SRAM faces its pins
# into its own lane's logic column, and the logic columns of the middle lanes border the centre. The rows north
# of the SRAMs form one channel along the strip for the buses, the enables and the reset.
proc snap {value direction} {
  expr {[tcl::mathfunc::$direction [expr {$value / 0.432}]] * 0.432}
}
dict for {lane inst} $srams {
  lassign [dict get $spans lane$lane] lx ux
  if {$lane < $lanes / 2} {
    set x [snap [expr {$lx / double($dbu) + $sram_halo}] ceil]
    set orient MY
  } else {
    set x [snap [expr {$ux / double($dbu) - $sram_halo - $sram_width}] floor]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: channel of %.2f um north of the SRAMs" [expr {$core_height - $sram_height - $sram_halo}]]

# Keep the placer out of the channel above each SRAM
# Every wire between neighbouring lanes passes there or over the SRAM, where M6 is the only horizontal layer.
# With the lanes' logic placed in it, global route overflowed at the SRAMs' corners (runs deep-3 and deep-4).
# The blockages are soft, so that repair and the tree may still put buffers there.
dict for {lane inst} $srams {
  set box [$inst getBBox]
  set halo_dbu [expr {round($sram_halo * $dbu)}]
  set channel [odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [[$block getCoreArea] yMax]]
  $channel setSoft
}

# Insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo
