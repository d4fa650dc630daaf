# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every plain flop for its scan twin
# The masters differ in pins, so each flop is rebuilt under its own name with the same nets.
# DFFHQNxN and SDFHxN share the QN polarity, so the function is unchanged while scan_en is low.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

save_stage scan_swap
