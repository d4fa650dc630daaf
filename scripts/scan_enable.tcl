# Scan enable timing at one corner

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pgu_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]

# Setup-side budget (ps)
# The test owner settles scan_en 2.5 ns before the next rising edge of clk, so the layout's figure must stay within
# that. One functional period is out of reach, because the scan_en buffers span the whole strip (about 2.3 ns at SS).
set setup_budget 2500.0
if {[info exists ::env(SCAN_ENABLE_BUDGET_PS)] && $::env(SCAN_ENABLE_BUDGET_PS) ne ""} {
  set setup_budget $::env(SCAN_ENABLE_BUDGET_PS)
}

proc finish {ok text} {
  global corner
  puts "scan_enable: $corner [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the inputs
if {$corner ni {SS TT FF}} {
  finish 0 "SIGNOFF_CORNER must be SS, TT or FF, not '$corner'"
}
foreach file [list $layout $sdc] {
  if {$file eq "" || ![file exists $file]} {
    finish 0 "missing input '$file'"
  }
}
if {![string is double -strict $setup_budget] || $setup_budget <= 0} {
  finish 0 "the setup-side budget '$setup_budget' is not a positive number of ps"
}
puts "scan_enable: $corner on $layout with $sdc, setup-side budget $setup_budget ps"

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

# Read the functional constraints
# The SDC picks its SRAM scales by SIGNOFF_CORNER, which this session shares.
set ::env(SIGNOFF_CORNER) $corner
set clock_fanout [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_fanout <= 64}]
if {[catch {read_sdc $sdc} message]} {
  finish 0 "the SDC could not be read: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set clock_mode [expr {$::clock_tree_built ? "propagated through the tree" : "ideal, no tree yet"}]
puts "scan_enable: $corner clk drives $clock_fanout pins, clock $clock_mode"

# Free scan_en and launch it at the clock edge on the clk pin
# The SDC's budget for scan_en counts from the registers' mean clock arrival, so it is replaced by a delay of 0
# from the clock edge itself, and every figure below counts from that edge.
set scan_enable [get_ports -quiet scan_en]
set clock [get_clocks -quiet core_clk]
if {[llength $scan_enable] != 1 || [llength $clock] != 1} {
  finish 0 "no port scan_en or no clock core_clk"
}
set scan_enable_pin [sta::get_port_pin $scan_enable]
set held [sta::pin_case_logic_value $scan_enable_pin]
unset_case_analysis $scan_enable
if {[sta::pin_case_logic_value $scan_enable_pin] ne "X"} {
  finish 0 "scan_en stays at [sta::pin_case_logic_value $scan_enable_pin] once its case analysis is removed"
}
unset_input_delay $scan_enable
set_input_delay -clock $clock -max 0 $scan_enable
set_input_delay -clock $clock -min 0 $scan_enable
set period [get_property $clock period]
puts "scan_enable: $corner scan_en free (the SDC held it at $held), input delay 0 from core_clk,\
  period [format %.0f $period] ps"

# Annotate parasitics
if {$spef ne ""} {
  if {![file exists $spef]} {
    finish 0 "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[llength [lsearch -all -not -exact [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]] > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "scan_enable: $corner parasitics $parasitics"

# Count the cells that scan_en must reach
# Unused spare cells keep their inputs on their group's tie nets and are left out.
proc count_cells {pattern} {
  set count 0
  set spares 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == SE"]]
    if {[string match spare_* [get_full_name $cell]] && $net ne "" && [string match spare_*_low* [get_full_name $net]]} {
      incr spares
    } else {
      incr count
    }
  }
  return [list $count $spares]
}
lassign [count_cells SDFH*] expected(flop) spare_flops
lassign [count_cells ICG*] expected(gate) spare_gates
puts "scan_enable: $corner netlist has $expected(flop) scan flops and $expected(gate) clock gates, leaving out\
  $spare_flops and $spare_gates unused spares"

# Time every path from scan_en, the worst one to each endpoint
# A free-running arrival time would hide an endpoint without a check, so unconstrained paths are taken too.
set kind_names {flop "scan flop SE" gate "clock gate SE" other "other"}
foreach kind {flop gate other} {
  set count($kind) 0
}
set untimed {}
foreach {side delay} {setup max hold min} {
  puts "scan_enable: $corner timing the $side paths from scan_en"
  set paths [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unconstrained]
  if {[llength $paths] == 0} {
    finish 0 "no $side path from scan_en"
  }

  # Check that the worst path starts at time 0 on the pin
  set start_arrival [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
  if {abs($start_arrival) > 0.01} {
    finish 0 "the $side paths leave scan_en at $start_arrival ps, not at the clock edge"
  }

  # Turn each endpoint's slack into the time that scan_en must be stable before or after the edge
  # Setup side: period - slack = arrival from the pin - clock arrival + setup + uncertainty, before the edge.
  # Hold side: -slack = clock arrival + hold + uncertainty - arrival from the pin, after the edge.
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      dict set untimed $name 1
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_name $pin] eq "SE" && [string match SDFH* $cell]} {
      set kind flop
    } elseif {[get_name $pin] eq "SE" && [string match ICG* $cell]} {
      set kind gate
    } else {
      set kind other
    }
    set figure [expr {$side eq "setup" ? $period - $slack : -$slack}]
    if {$side eq "setup"} {
      incr count($kind)
    }
    if {![info exists worst($side,$kind)] || $figure > [lindex $worst($side,$kind) 0]} {
      set worst($side,$kind) [list $figure $name $pin]
    }
  }
}

# Refuse endpoints without a check
set total [expr {$count(flop) + $count(gate) + $count(other)}]
if {[dict size $untimed]} {
  finish 0 "scan_en reaches [dict size $untimed] endpoints without a check ([join [lrange [dict keys $untimed] 0 4] {, }])"
}
if {$total == 0} {
  finish 0 "scan_en reaches no timed endpoint"
}

# Report the endpoints and figures by kind
puts [format "scan_enable: %-6s %-14s %9s %8s  %-60s %8s  %s" $corner kind endpoints "setup ps" "worst setup-side endpoint" \
  "hold ps" "worst hold-side endpoint"]
set setup_figure ""
set hold_figure ""
foreach kind {flop gate other} {
  if {$count($kind) == 0} {
    puts [format "scan_enable: %-6s %-14s %9d" $corner [dict get $kind_names $kind] 0]
    continue
  }
  lassign $worst(setup,$kind) setup_side setup_end setup_pin
  if {![info exists worst(hold,$kind)]} {
    finish 0 "no hold path from scan_en to a [dict get $kind_names $kind] endpoint"
  }
  lassign $worst(hold,$kind) hold_side hold_end hold_pin
  puts [format "scan_enable: %-6s %-14s %9d %8.1f  %-60s %8.1f  %s" $corner [dict get $kind_names $kind] $count($kind) \
    $setup_side $setup_end $hold_side $hold_end]
  if {$setup_figure eq "" || $setup_side > $setup_figure} {
    set setup_figure $setup_side
    set setup_end_worst $setup_end
    set setup_pin_worst $setup_pin
  }
  if {$hold_figure eq "" || $hold_side > $hold_figure} {
    set hold_figure $hold_side
    set hold_end_worst $hold_end
    set hold_pin_worst $hold_pin
  }
}

# Show the two worst paths in full
# The path objects found above are stale once report_checks runs, so this comes after every figure is read.
report_checks -from $scan_enable -to $setup_pin_worst -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1
report_checks -from $scan_enable -to $hold_pin_worst -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1

# Judge the counts and the setup-side figure
set errors {}
foreach kind {flop gate} {
  if {$count($kind) != $expected($kind)} {
    lappend errors "$count($kind) [dict get $kind_names $kind] endpoints for $expected($kind) cells in the netlist"
  }
}
if {$setup_figure > $setup_budget} {
  lappend errors [format "setup-side figure %.1f ps over the budget of %.1f ps" $setup_figure $setup_budget]
}
puts [format "scan_enable: %s stable %.1f ps before (%s) and %.1f ps after (%s) the rising edge of clk" $corner \
  $setup_figure $setup_end_worst $hold_figure $hold_end_worst]
if {[llength $errors]} {
  finish 0 [join $errors "; "]
}
finish 1 [format "%d endpoints, setup side %.1f ps within %.1f ps, hold side %.1f ps, parasitics %s" $total \
  $setup_figure $setup_budget $hold_figure $parasitics]
