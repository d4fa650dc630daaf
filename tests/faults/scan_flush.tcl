# Layout with one scan chain cut

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Collect the flops of chain 3 from scan_out back
set flops {}
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while {$net ne "NULL" && [llength $flops] < 100000} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} break
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    lappend flops $driver
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {[llength $flops] < 2} {
  puts "scan_flush_fault: chain 3 not found"
  exit 1
}

# Open the scan input of the middle flop
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SI] disconnect
puts "scan_flush_fault: opened SI of [$flop getName], flop [expr {[llength $flops] / 2}] of [llength $flops] from scan_out\[3\]"
write_def $::env(BAD_DEF)
