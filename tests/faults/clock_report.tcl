# Layout with one port register's clock buffer moved away

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Walk back from ingress_tready to its register
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set register [driver_of [[$block findBTerm ingress_tready] getNet]]
for {set step 0} {$step < 4 && $register ne "NULL" && [$register findITerm CLK] eq "NULL"} {incr step} {
  set register [driver_of [[$register findITerm A] getNet]]
}
if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
  puts "clock_report_fault: no register found behind ingress_tready"
  exit 1
}

# Move the buffer that clocks it to the east end of the core
set buffer [driver_of [[$register findITerm CLK] getNet]]
if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
  puts "clock_report_fault: [$register getName] is not clocked by a buffer"
  exit 1
}
lassign [$buffer getLocation] x y
set east [expr {[[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth]}]
$buffer setLocation $east $y
puts "clock_report_fault: [$buffer getName], which clocks [$register getName], moved from x $x to $east"
write_def $::env(BAD_DEF)
