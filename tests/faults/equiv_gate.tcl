# Layout with one gate changed

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the driver of ingress_tready
set driver NULL
foreach iterm [[[$block findBTerm ingress_tready] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL"} {
  puts "equiv_gate: ingress_tready has no driving cell"
  exit 1
}

# Turn an inverter into a buffer, a buffer into an inverter, or AND into OR
# A difference at a port is found at once, where one deep in the lanes can end without an answer.
set old_master [[$driver getMaster] getName]
if {[regexp {^INVx\d+_ASAP7_75t_(\w+)$} $old_master -> vt]} {
  set new_name BUFx2_ASAP7_75t_$vt
} elseif {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $old_master -> vt]} {
  set new_name INVx2_ASAP7_75t_$vt
} elseif {[regexp {^(AND|OR)(\d)x(\d+)_ASAP7_75t_(\w+)$} $old_master -> kind inputs size vt]} {
  set new_name [expr {$kind eq "AND" ? "OR" : "AND"}]${inputs}x${size}_ASAP7_75t_$vt
} else {
  puts "equiv_gate: no rule to change $old_master"
  exit 1
}
set new_master [$db findMaster $new_name]
if {$new_master eq "NULL" || ![$driver swapMaster $new_master]} {
  puts "equiv_gate: cannot turn $old_master into $new_name"
  exit 1
}
puts "equiv_gate: [$driver getName] turned from $old_master into $new_name"
write_def $::env(BAD_DEF)
