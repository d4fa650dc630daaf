# Sign convention of the resolved port budgets

set late $::env(VIEW_ARRIVAL_LATE)
set early $::env(VIEW_ARRIVAL_EARLY)
set limit 1.0

proc path_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

# Add clocks that reach the outside registers at the mean arrival
# The budgets of the specification count from these, and the resolved delays from the ideal edge of core_clk.
create_clock -name mean_late -period 709
create_clock -name mean_early -period 709
set_clock_latency $late [get_clocks mean_late]
set_clock_latency $early [get_clocks mean_early]
set_clock_uncertainty -setup 21 [get_clocks {mean_late mean_early}]
set_clock_uncertainty -hold 8 [get_clocks {mean_late mean_early}]
set_input_delay -add_delay -clock mean_late -max 285 [get_ports ingress_tvalid]
set_input_delay -add_delay -clock mean_early -min 0 [get_ports ingress_tvalid]
set_output_delay -add_delay -clock mean_late -max 320 [get_ports egress_tvalid]
set_output_delay -add_delay -clock mean_early -min 0 [get_ports egress_tvalid]

# Time each port both ways
set worst 0.0
foreach {port side budget_clock} {
  ingress_tvalid max mean_late ingress_tvalid min mean_early
  egress_tvalid max mean_late egress_tvalid min mean_early
} {
  if {[string match ingress* $port]} {
    set resolved [path_slack $side -from [get_clocks core_clk] -through [get_ports $port]]
    set budget [path_slack $side -from [get_clocks $budget_clock] -through [get_ports $port]]
  } else {
    set resolved [path_slack $side -through [get_ports $port] -to [get_clocks core_clk]]
    set budget [path_slack $side -through [get_ports $port] -to [get_clocks $budget_clock]]
  }
  if {$resolved eq "" || $budget eq ""} {
    puts "$label FAIL, no $side path through $port"
    exit 1
  }
  set difference [expr {$resolved - $budget}]
  set worst [expr {max($worst, abs($difference))}]
  puts [format "%s compare %s %s: resolved %.2f ps, against %s %.2f ps, difference %.2f ps" \
    $label $port $side $resolved $budget_clock $budget $difference]
}
if {$worst > $limit} {
  puts [format "%s FAIL, the two forms differ by %.2f ps" $label $worst]
  exit 1
}
puts [format "%s compare PASS, the two forms agree within %.2f ps" $label $worst]
