# Scan chains of the layout

set platform_dir $::env(PLATFORM_DIR)
set layout $::env(SCAN_DEF)
set out_dir $::env(SCAN_DIR)
set chains 8

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers and inverter pairs to the scan_en port
# Repair can build the scan_en tree from inverters, so only the count of inversions decides.
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
      return [expr {!$inverted}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Trace each chain back from scan_out
# Every SDFH stores its data inverted on QN, and inverters that repair put on a chain net count as well.
set lengths {}
set inversions {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan_flush: chain $chain has no scan_out\[$chain\] port"
    exit 1
  }
  set net [$port getNet]
  set flops 0
  set inverted 0
  set last ""
  set end "nothing"
  while {1} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
      set end "scan_in\[$chain\]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set end "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set inverted [expr {!$inverted}]
      if {$last eq ""} {
        set last [$inst getName]
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master] && [from_scan_enable [[$inst findITerm B] getNet]]} {
      # Pass the gate that holds scan_out at 0 outside shift
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      set end "[$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      set end "an open scan input of [$inst getName]"
      break
    }
  }
  puts [format "scan_flush: chain %d, %d flops, %s, from %s to %s" $chain $flops \
    [expr {$inverted ? "inverting" : "not inverting"}] $end [string map {\\ {}} $last]]
  if {$end ne "scan_in\[$chain\]"} {
    puts "scan_flush: chain $chain does not reach scan_in\[$chain\], the simulation will show it"
    incr broken
  }
  lappend lengths $flops
  lappend inversions $inverted
}

# Write the chain table for the testbench
set file [open $out_dir/chains.svh w]
puts $file "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTED \[$chains\] = '{[join $inversions {, }]};"
close $file

# Write the netlist without cells that hold no logic
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/netlist.v
puts "scan_flush: wrote $out_dir/netlist.v and $out_dir/chains.svh, $broken of $chains chains broken"
