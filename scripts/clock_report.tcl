# Clock skew and insertion delay at one corner

set platform_dir $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pgu_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set skew_limit 60.0

proc finish {ok text} {
  global corner
  puts "clock_report: $corner [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the inputs
foreach file [list $layout $sdc] {
  if {$file eq "" || ![file exists $file]} {
    finish 0 "missing input '$file'"
  }
}
if {$corner ni {SS TT FF}} {
  finish 0 "unknown corner $corner"
}
puts "clock_report: $corner on $layout with $sdc"

# Read the corner's libraries and the layout
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
foreach vt {LVT RVT SLVT} {
  foreach kind {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/$sram_macro.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout

# Refuse a clock without a tree
set clock_fanout [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_fanout > 64} {
  finish 0 "clk drives $clock_fanout pins, so the layout has no clock tree yet"
}

# Time the tree as built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish 0 "the SDC could not be read: $message"
}
set_propagated_clock [all_clocks]

# Hold the port registers to 5% of the period
set port_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    finish 0 "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  # Estimate clock wires on M5, the middle of the clock layers, because the platform's clock average is far more resistive.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}
puts "clock_report: $corner parasitics $parasitics"

# Read each sink's arrival
# The arrival is taken midway between the early and late derated times, as the port budgets take it.
set register_arrival {}
set sram_arrival {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    dict set sram_arrival [get_full_name $pin] $arrival
  } elseif {![string match ICG* $cell]} {
    dict set register_arrival [get_full_name $pin] $arrival
  }
}
if {[llength $unclocked] > 0} {
  finish 0 "[llength $unclocked] sinks without a clock arrival, such as [lindex $unclocked 0]"
}
if {[dict size $register_arrival] == 0 || [dict size $sram_arrival] == 0} {
  finish 0 "[dict size $register_arrival] registers and [dict size $sram_arrival] SRAM clock pins found"
}

# Measure insertion delay and skew over every sink
set register_times [dict values $register_arrival]
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set all_arrival [dict merge $register_arrival $sram_arrival]
set ranked [lsort -real -stride 2 -index 1 $all_arrival]
lassign [lrange $ranked 0 1] first_pin first_time
lassign [lrange $ranked end-1 end] last_pin last_time
set skew [expr {$last_time - $first_time}]
puts [format "clock_report: %s sinks %d registers and %d SRAM clock pins" $corner \
  [dict size $register_arrival] [dict size $sram_arrival]]
puts [format "clock_report: %s insertion min %.1f mean %.1f max %.1f ps (SRAM %.1f to %.1f ps)" $corner \
  $first_time $mean $last_time [tcl::mathfunc::min {*}[dict values $sram_arrival]] \
  [tcl::mathfunc::max {*}[dict values $sram_arrival]]]
puts [format "clock_report: %s skew %.1f ps (limit %.0f), from %s to %s" $corner $skew $skew_limit $first_pin $last_pin]

# Compare the port registers with the mean of all registers
# The scan enable is left out, because case analysis holds it and its fan-out is every flop.
# The chain ends on scan_in and scan_out stay in, since their paths are timed in this mode too.
set inputs [get_ports -filter "direction == input && name != clk && name != scan_en"]
set port_cells [lsort -unique [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]
set port_offsets {}
foreach cell $port_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    set name [get_full_name $pin]
    if {[dict exists $register_arrival $name]} {
      dict set port_offsets $name [expr {[dict get $register_arrival $name] - $mean}]
    }
  }
}
if {[dict size $port_offsets] == 0} {
  finish 0 "no port registers found"
}
set worst_pin ""
set worst 0.0
dict for {name offset} $port_offsets {
  if {abs($offset) >= abs($worst)} {
    set worst $offset
    set worst_pin $name
  }
}
set offsets [dict values $port_offsets]
puts [format "clock_report: %s port registers %d, from mean %+.1f to %+.1f ps (limit %.1f), worst %s" $corner \
  [dict size $port_offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $port_limit $worst_pin]

# Judge the corner
set misses {}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps over %.0f" $skew $skew_limit]
  foreach {name time} [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    puts [format "clock_report: %s   %.1f ps %s" $corner $time $name]
  }
}
set far [dict filter $port_offsets script {name offset} {expr {abs($offset) > $port_limit}}]
if {[dict size $far] > 0} {
  lappend misses [format "%d port registers more than %.1f ps from the mean" [dict size $far] $port_limit]
  foreach {name offset} [lrange [lsort -real -decreasing -stride 2 -index 1 $far] 0 19] {
    puts [format "clock_report: %s   %+.1f ps %s" $corner $offset $name]
  }
}
if {[llength $misses] > 0} {
  finish 0 [join $misses ", "]
}
finish 1 [format "skew %.1f ps, port registers within %.1f ps of the mean, parasitics %s" $skew [expr {abs($worst)}] $parasitics]
