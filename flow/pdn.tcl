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
define_pdn_grid -name sram -macro -cells $sram_macro -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Clear the stacks beside the SRAM pins and in the column gaps
# Each M5 to M8 stack cuts eight M6 tracks with its pad. Beside an SRAM's pins, M2 and M4 are taken by the pins,
# and over the SRAMs M6 is the only free horizontal layer, so the wires at the pin edges and at the mouths of the
# gaps need every M6 track there. The straps in these bands are fed along M5 and through the SRAMs' M4 supply
# rails from the stacks over the rest of each SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inside [expr {round($sram_stack_clearance * $dbu)}]
set outside [expr {round($sram_halo * $dbu)}]
set into_sram [expr {round($sram_gap_clearance * $dbu)}]
set bands {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  if {[$pin xMin] < ([$box xMin] + [$box xMax]) / 2} {
    lappend bands [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]
  } else {
    lappend bands [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]]
  }
  dict lappend columns [$box xMin] $box
}
dict for {x boxes} $columns {

  # Clear a lone SRAM's north edge, where the channel north of it meets the macro as a gap's mouth does
  if {[llength $boxes] == 1} {
    set box [lindex $boxes 0]
    lappend bands [list [expr {$x - $outside}] [expr {[$box yMax] - $into_sram}] [expr {[$box xMax] + $outside}] [expr {[$box yMax] + $outside}]]
    continue
  }
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
  set ux [[lindex $boxes 0] xMax]
  lappend bands [list [expr {$x - $outside}] [expr {$ly - $into_sram}] [expr {$ux + $outside}] [expr {$uy + $into_sram}]]
}
set cleared 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M5"} { set layer none }
      }
      if {$layer ni {M5 M6 M7}} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach band $bands {
        lassign $band lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
          odb::dbSBox_destroy $shape
          incr cleared
          break
        }
      }
    }
  }
}

# Remove the M5 straps left without a via
# In a halo there are no rails and no SRAM pins, so a strap there was held only by the stacks just cleared.
set removed 0
foreach net_name {VDD VSS} {
  set vias {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
      } elseif {[[$shape getTechLayer] getName] eq "M5"} {
        lappend straps $shape
      }
    }
  }
  foreach strap $straps {
    set held 0
    foreach via $vias {
      if {[$via xMax] >= [$strap xMin] && [$via xMin] <= [$strap xMax] && [$via yMax] >= [$strap yMin] && [$via yMin] <= [$strap yMax]} {
        set held 1
        break
      }
    }
    if {!$held} {
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
}
puts "floorplan: $cleared grid shapes cleared beside the SRAM pins and in the column gaps, $removed loose straps removed"

# Check that every grid shape is connected
check_power_grid -net VDD
check_power_grid -net VSS
