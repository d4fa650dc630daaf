# Spare cells

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spans [unit_spans $block]

# Collect the rows and the taps in them
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set rows {}
dict for {y orient} $row_orients {
  lappend rows [list $y $orient]
}
set rows [lsort -integer -index 0 $rows]
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Collect the SRAMs with their halos
set halo_dbu [expr {round($sram_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

# Place one cell at the first free sites east of x in a row, and return the x after it
proc place_spare {inst y orient x} {
  global taken site_dbu
  set width [[$inst getMaster] getWidth]
  set x [expr {(($x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
      lassign $span lx ux
      if {$x < $ux && $x + $width > $lx} {
        set x [expr {(($ux + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set moved 1
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  return [expr {$x + $width}]
}

# Lay out the groups on a grid in every unit's region
# Each group takes two rows from its grid point eastwards. Its inputs are tied low through its own tie cells,
# so that a metal change can cut a tie and connect a pin. The flop and the clock gate hang on the clock root,
# because sign-off times every register clock pin and the tree builder then gives them a leaf.
set clock_net [[$block findBTerm clk] getNet]
set group_rows [expr {int(($core_rows - 2) / $spare_grid_rows)}]
set count 0
set groups 0
dict for {unit span} $spans {
  lassign $span span_lx span_ux
  set columns [expr {max(1, round(($span_ux - $span_lx) / double($dbu) / $spare_pitch))}]
  set column_width [expr {($span_ux - $span_lx) / double($columns)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $spare_grid_rows} {incr grid_row} {

      # Name the centre's middle group for the enable and reset control, which sits in the centre too
      set label $unit
      if {$unit eq "centre"} {
        set label [expr {$column == $columns / 2 && $grid_row == $spare_grid_rows / 2 ? "control" : "scan"}]
      }
      set group [format "spare_%s_%d_%d" $label $column $grid_row]
      set first_row [expr {$grid_row * $group_rows + $group_rows / 2}]
      set x0 [expr {round($span_lx + ($column + 0.5) * $column_width - $spare_group_width * $dbu / 2)}]

      # Leave out a grid point on an SRAM or its halo, which only a region that holds an SRAM has
      set group_ly [lindex $rows $first_row 0]
      set group_uy [expr {[lindex $rows [expr {$first_row + 1}] 0] + $row_height_dbu}]
      set group_ux [expr {$x0 + round($spare_group_width * $dbu)}]
      set on_sram 0
      foreach box $macro_boxes {
        lassign $box lx ly ux uy
        if {$x0 < $ux && $group_ux > $lx && $group_ly < $uy && $group_uy > $ly} {
          set on_sram 1
        }
      }
      if {$on_sram} continue
      set tie_nets {}
      for {set tie 0} {$tie < 2} {incr tie} {
        set tie_inst [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${group}_tie$tie]
        set tie_net [odb::dbNet_create $block ${group}_low$tie]
        [$tie_inst findITerm L] connect $tie_net
        lappend tie_nets $tie_net
      }
      set members [list ${group}_tie0 ${group}_tie1]
      set index 0
      foreach {master copies} $spare_cells {
        for {set copy 0} {$copy < $copies} {incr copy} {
          set kind [string tolower [lindex [split $master _] 0]]
          set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$copy]
          foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              $iterm connect [lindex $tie_nets [expr {$index % 2}]]
            }
            incr index
          }
          if {![string match SDF* $master] && ![string match ICG* $master]} {
            $inst setDoNotTouch 1
          }
          lappend members [$inst getName]
        }
      }

      foreach tie_net $tie_nets tie {0 1} {
        $tie_net setDoNotTouch 1
        [$block findInst ${group}_tie$tie] setDoNotTouch 1
      }

      # Place the group's cells in its two rows, the ties first
      set half [expr {([llength $members] + 1) / 2}]
      foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] offset {0 1} {
        lassign [lindex $rows [expr {$first_row + $offset}]] y orient
        set x $x0
        foreach name $part {
          set x [place_spare [$block findInst $name] $y $orient $x]
        }
        if {$x > $span_ux} {
          error "spares: group $group runs past its region"
        }
      }
      incr count [llength $members]
      incr groups
    }
  }
}
global_connect
puts "spares: $count cells in $groups groups"
