# Static IR drop per rail

fconfigure stdout -buffering line
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set layout [expr {[info exists ::env(IR_DEF)] ? $::env(IR_DEF) : ""}]
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
set macro_estimate [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : ""}]
set out_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : ""}]
set limits_file signoff/pgu.limits.toml

proc finish {ok text} {
  puts "ir_drop: [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the inputs
foreach file [list $layout $power_table $limits_file] {
  if {$file eq "" || ![file exists $file]} {
    finish 0 "missing input '$file'"
  }
}
if {$out_dir eq ""} {
  finish 0 "no output folder in IR_DIR"
}
file mkdir $out_dir

# Read the limit
set limits [open $limits_file]
set text [read $limits]
close $limits
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> limit_pct]} {
  finish 0 "no ir_drop_pct in $limits_file"
}
set supply 0.7
puts "ir_drop: $layout with $power_table, limit $limit_pct% of $supply V per rail"

# Read the SRAM estimates
set estimates [dict create]
foreach entry [split $macro_estimate ", "] {
  if {$entry eq ""} {
    continue
  }
  if {![regexp {^(\w+)=([0-9.]+)$} $entry -> master milliwatts]} {
    finish 0 "IR_MACRO_MW entry '$entry' is not MASTER=MW"
  }
  dict set estimates $master $milliwatts
}
if {[dict size $estimates] == 0} {
  finish 0 "no SRAM estimate in IR_MACRO_MW"
}

# Read the layout
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout
set block [ord::get_db_block]

# Set the command units with a library that holds no cell
# A cell library would link its cells, and the solver would then add the timer's own power for them, at default
# activity, to the power set below.
set units [open $out_dir/units.lib w]
puts $units "library (units) {\n  pulling_resistance_unit : \"1kohm\";\n  capacitive_load_unit (1, ff);\n}"
close $units
read_liberty $out_dir/units.lib

# Set the layer resistances
# The platform gives M8 and M9 no resistance. They take M7's resistance per square, about 15% above the
# extraction rules' own figures for them, so that the drop errs high.
source $platform_dir/setRC.tcl
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
set sheet {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend sheet "$layer [format %.3f [[[ord::get_db_tech] findLayer $layer] getResistance]]"
}
puts "ir_drop: ohm per square [join $sheet {, }]"

# Index the instances by their names in the power table
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
  if {[[$inst getMaster] isBlock] && ![dict exists $estimates [[$inst getMaster] getName]]} {
    finish 0 "no estimate in IR_MACRO_MW for [[$inst getMaster] getName]"
  }
}

# Set each instance's power, the SRAMs with their estimate added
set table [open $power_table]
if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  finish 0 "unknown header in $power_table"
}
set total 0.0
set count 0
set macros [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell - - - watts
  if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
    finish 0 "unparsed line in $power_table: $line"
  }
  if {![dict exists $instances $name]} {
    finish 0 "$name of the power table is not in $layout"
  }
  if {[dict exists $estimates $cell]} {
    set watts [expr {$watts + [dict get $estimates $cell] * 1e-3}]
    dict incr macros $cell
  }
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
if {$count != [dict size $instances]} {
  finish 0 "$count instances in the power table, [dict size $instances] in the layout"
}
foreach master [dict keys $estimates] {
  if {![dict exists $macros $master]} {
    finish 0 "no $master in $layout"
  }
  puts "ir_drop: [dict get $macros $master] $master at [dict get $estimates $master] mW on top of their Liberty power"
}
puts [format "ir_drop: %d instances, %.2f mW" $count [expr {$total * 1e3}]]

# Solve each rail
# The solver feeds a rail from its pins, which cover every M9 strap.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  puts "ir_drop: solving $net"
  file delete $out_dir/$net.voltage.csv $out_dir/$net.errors.txt
  if {[catch {analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv \
      -error_file $out_dir/$net.errors.txt} message]} {
    finish 0 "$net could not be solved ($message), see $out_dir/$net.errors.txt"
  }
}

# Find the worst drop on each rail
set rails {}
foreach net {VDD VSS} {
  if {![file exists $out_dir/$net.voltage.csv]} {
    finish 0 "no voltages for $net from the solver"
  }
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  set worst -1.0
  set pins 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields name - - x y volts
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      finish 0 "unparsed line in $net.voltage.csv: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$name at ($x, $y)"
    }
    incr pins
  }
  close $file
  if {$pins == 0} {
    finish 0 "no voltages for $net from the solver"
  }
  lappend rails [list $net $pins $worst $place]
}

# Report the worst drop against the limit
puts [format "ir_drop: %-4s %7s %8s %6s  %s" rail pins "drop mV" "%" "worst instance"]
set over {}
foreach rail $rails {
  lassign $rail net pins drop place
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "ir_drop: %-4s %7d %8.2f %6.2f  %s" $net $pins [expr {$drop * 1e3}] $percent $place]
  if {$percent > $limit_pct} {
    lappend over $net
  }
}
if {[llength $over] > 0} {
  finish 0 "[join $over { and }] over $limit_pct%"
}
finish 1 "both rails within $limit_pct%"
