# Enable and broadcast path group report

set platform_dir $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pgu_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set group enable_broadcast

proc finish {ok text} {
  puts "path_group_report: [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the inputs
foreach file [list $layout $sdc] {
  if {$file eq "" || ![file exists $file]} {
    finish 0 "missing input '$file'"
  }
}
puts "path_group_report: $group on $layout with $sdc"

# Read the libraries of both corners
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_*.lib]
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_macro.lib
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout

# Propagate the clock once a tree drives it
# Before the tree the port drives every register, and the SDC's port budgets count from an ideal edge.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_fanout [llength [$clock_net getITerms]]
set ::clock_tree_built [expr {$clock_fanout <= 64}]
puts "path_group_report: clk drives $clock_fanout pins, clock [expr {$::clock_tree_built ? "propagated through the tree" : "ideal, no tree yet"}]"
if {[catch {read_sdc $sdc} message]} {
  finish 0 "the SDC could not be read: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Check that the SDC defines the group
# The timer takes an unknown group for all paths, so the name is looked up first.
if {![sta::is_path_group_name $group]} {
  finish 0 "$sdc defines no path group $group (groups: [join [sta::group_path_names] {, }])"
}

# Annotate parasitics
if {$spef ne ""} {
  if {![file exists $spef]} {
    finish 0 "no SPEF at $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef)"
} elseif {[llength [lsearch -all -not -exact [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]] > 0} {
  # Extract a routed layout, since estimates from placement miss the routed clock tree's hold by tens of ps
  set spef [file join [expr {[info exists ::env(CHECK_LOG_DIR)] ? $::env(CHECK_LOG_DIR) : "build/checks"}] path_group_report.spef]
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "path_group_report: parasitics $parasitics"

# Find the group's worst paths at each corner
set lines {}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    if {[catch {find_timing_paths -path_group $group -path_delay $delay -scenes $corner -group_path_count 1} paths]} {
      finish 0 "$check at $corner cannot be timed: $paths"
    }
    if {[llength $paths] == 0} {
      finish 0 "the group $group has no $check path at $corner (missing from the SDC, or empty)"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      finish 0 "no $check slack at $corner: '$slack'"
    }
    lappend lines [list $corner $check $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Collect the group's endpoints
set members {}
foreach path [find_timing_paths -path_group $group -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1] {
  dict set members [get_full_name [get_property $path endpoint]] 1
}
puts "path_group_report: [dict size $members] endpoints in $group"

# Collect every clock gate's enable
# A spare gate whose enable still sits on its group's tie net serves no function and is left out.
set gate_enables {}
set spare_gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "name == ENA"]
  set net [get_nets -quiet -of_objects $pin]
  if {[string match spare_* [get_full_name $cell]] && $net ne "" && [string match spare_*_low* [get_full_name $net]]} {
    incr spare_gates
    continue
  }
  lappend gate_enables [get_full_name $pin]
}
puts "path_group_report: [llength $gate_enables] clock-gate enables, $spare_gates unused spare gates left out"

# Collect the other global-enable endpoints
set run_registers [get_cells -quiet {u_control.run* u_ingress.run* u_egress.run*}]
set run_inputs [lmap pin [get_pins -quiet -of_objects $run_registers -filter "name == D"] {get_full_name $pin}]
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_macro"]
set sram_enables [lmap pin [get_pins -quiet -of_objects $sram_cells -filter "name == ce_in"] {get_full_name $pin}]

# Find the global-enable endpoints outside the group
set missed {}
foreach {kind pins} [list "clock-gate enable" $gate_enables "run register" $run_inputs "SRAM chip enable" $sram_enables] {
  if {[llength $pins] == 0} {
    finish 0 "no $kind found in $layout, so the group's completeness cannot be checked"
  }
  set outside {}
  foreach pin $pins {
    if {![dict exists $members $pin]} {
      lappend outside $pin
    }
  }
  puts "path_group_report: [llength $pins] ${kind}s, [llength $outside] outside $group"
  if {[llength $outside]} {
    lappend missed $kind $outside
  }
}

# Time the scan unit's clock gate
# Its enable lies outside the gate wrappers of the lanes and units, where a narrower pattern misses it.
set centre_enable [get_pins -quiet u_centre_clock_gate.u_cell/ENA]
if {[llength $centre_enable] != 1} {
  finish 0 "no pin u_centre_clock_gate.u_cell/ENA in $layout"
}
set centre_name [get_full_name $centre_enable]
set centre_lines {}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $centre_enable -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      finish 0 "$centre_name has no $check path at $corner"
    }
    set path [lindex $paths 0]
    lappend centre_lines [list $corner $check [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      $centre_name]
  }
}

# Report the worst slack and the scan unit's gate
# Negative slack is shown, and the flow's timing gates judge it.
puts [format "path_group_report: %-6s %-6s %-14s %9s  %s" corner check endpoints "slack ps" "path"]
set negative 0
foreach line $lines {
  lassign $line corner check slack start end
  puts [format "path_group_report: %-6s %-6s %-14s %9.1f  %s -> %s" $corner $check "group worst" $slack $start $end]
  if {$slack < 0} {
    incr negative
  }
}
set centre_member [expr {[dict exists $members $centre_name] ? "in $group" : "outside $group"}]
foreach line $centre_lines {
  lassign $line corner check slack start end
  puts [format "path_group_report: %-6s %-6s %-14s %9.1f  %s -> %s" $corner $check "scan unit gate" $slack $start $end]
}
puts "path_group_report: $centre_name is $centre_member"

# Fail on a global-enable endpoint that the group misses
if {[llength $missed]} {
  set text {}
  foreach {kind pins} $missed {
    set shown [join [lrange $pins 0 4] {, }][expr {[llength $pins] > 5 ? ", ..." : ""}]
    lappend text "${kind}s outside $group: [llength $pins] ($shown)"
  }
  finish 0 [join $text "; "]
}
finish 1 "$group reported at slow and fast, every global-enable endpoint in it, parasitics\
  $parasitics[expr {$negative ? ", $negative negative" : ""}]"
