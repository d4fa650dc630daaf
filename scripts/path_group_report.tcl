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

# Count the group's endpoints
set endpoints [llength [find_timing_paths -path_group $group -path_delay max -scenes slow \
  -group_path_count 1000000 -endpoint_path_count 1]]
puts "path_group_report: $endpoints endpoints in $group"

# Report the worst slack
# Negative slack is shown, and the flow's timing gates judge it.
puts [format "path_group_report: %-6s %-6s %9s  %s" corner check "slack ps" "worst path"]
set negative 0
foreach line $lines {
  lassign $line corner check slack start end
  puts [format "path_group_report: %-6s %-6s %9.1f  %s -> %s" $corner $check $slack $start $end]
  if {$slack < 0} {
    incr negative
  }
}
finish 1 "$group reported at slow and fast, parasitics $parasitics[expr {$negative ? ", $negative negative" : ""}]"
