# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops by place and by the clock gate that drives them
# The tree is not built yet, so a flop's clock net comes straight from its gate or from the clock port.
# Flops on the free clock are split into stretches of the strip, which the tree serves from separate branches.
set dbu [$block getDbUnitsPerMicron]
set free_stretch [expr {60 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set gate clk:[expr {$x / $free_stretch}]
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
    }
  }
  lappend flops [list $inst $x $y $gate]
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan stitch: $total scan flops for $scan_chains chains"
}

# Order a band gate by gate, west to east by each gate's mean x
# The flops of one gate are linked in a run of their own, so a link crosses between two gates' subtrees once for
# each gate in the band and needs no hold buffer for the skew between them. Runs alternate in direction to keep
# the jumps between them short.
proc order_band {band} {
  set members {}
  foreach flop $band {
    dict lappend members [lindex $flop 3] $flop
  }
  set gates {}
  dict for {gate group} $members {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop 1]
    }
    lappend gates [list $gate [expr {double($sum) / [llength $group]}]]
  }
  set ordered {}
  set direction -increasing
  foreach entry [lsort -real -index 1 $gates] {
    lappend ordered {*}[lsort -integer -index 1 $direction [dict get $members [lindex $entry 0]]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# Cut the strip into bands of equal count, south to north
# Each band becomes one chain that runs west to east, so chain lengths differ by one flop at most.
set flops [lsort -integer -index 2 $flops]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [order_band [lrange $flops $first $last]]

  # Feed the first flop from its scan_in port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net

  # Link each flop to the one west of it
  foreach flop $band {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive scan_out through an AND with scan_en and a buffer, in place of its tie cell
  # The last flop of a band holds data without a reset, so scan_out is gated to 0 outside shift, as the RTL ties it.
  # The buffer keeps the gate off the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $band end 0] getLocation] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend lengths [llength $band]
}
global_connect
puts "scan stitch: $total flops in chains of [join $lengths {, }], ordered by clock gate"
