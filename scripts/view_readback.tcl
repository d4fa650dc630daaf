# Hand-off SDC read back on the views

set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)
set label "view_readback: [file tail $sdc] $corner"

foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "$label FAIL, missing input $file"
    exit 1
  }
}

# Read the corner's Liberty, the routed netlist and its wires
source [file join [file dirname [info script]] view_liberty.tcl]
read_corner_liberty $platform_dir $corner $::env(VIEW_LIBERTY_DIR)
read_verilog $netlist
link_design pgu
puts "$label netlist cells [llength [get_cells *]]"
read_spef $spef

# Read the SDC alone between the markers, which the caller scans for warnings
puts "$label read_sdc begins"
set failed [catch {read_sdc $sdc} message]
puts "$label read_sdc ends"
if {$failed} {
  puts "$label FAIL, read_sdc stopped: $message"
  exit 1
}

# Time the design under it
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check that the clock reaches every register
set registers [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}
puts "$label clocked registers [expr {[llength $registers] - $unclocked}] of [llength $registers]"
if {$unclocked > 0} {
  puts "$label FAIL, $unclocked registers have no clock arrival, so their paths are not timed"
}

# Time the ports
# Sign-off passes a layout only with every path at zero or above, so a port path below zero here is one that
# sign-off of the same layout does not show.
proc port_worst {side direction ports} {
  set paths [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc port_violations {side direction ports} {
  llength [find_timing_paths $direction $ports -path_delay $side -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set below 0
foreach {side check} {max setup min hold} {
  set text {}
  foreach {kind direction ports} [list input -from $inputs output -to $outputs] {
    set worst [port_worst $side $direction $ports]
    if {$worst eq ""} {
      puts "$label FAIL, no $check path from or to an $kind port"
      exit 1
    }
    lassign $worst slack start end
    lappend text [format "%s %.1f ps (%s to %s)" $kind $slack $start $end]
    if {$slack < 0} {
      set count [port_violations $side $direction $ports]
      set below 1
      puts [format "%s FAIL, %s at the %s ports %.1f ps, %d endpoints below zero" $label $check $kind $slack $count]
    }
  }
  puts "$label port $check: [join $text {, }]"
}
if {!$below} {
  puts "$label ports PASS, no port path below zero"
}

# Compare the resolved budgets with the budgets against the mean arrival
if {[info exists ::env(VIEW_ARRIVAL)]} {
  source [file join [file dirname [info script]] view_compare.tcl]
}
puts "$label done"
