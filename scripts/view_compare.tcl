# Sign convention of the resolved port budgets

set arrival $::env(VIEW_ARRIVAL)
set limit 1.0

proc path_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

# Add a clock that reaches the outside registers at the mean arrival
# The budgets of the specification count from it, and the resolved delays from the ideal edge of core_clk.
create_clock -name at_mean -period [get_property [get_clocks core_clk] period]
set_clock_latency $arrival [get_clocks at_mean]
set_clock_uncertainty -setup 21 [get_clocks at_mean]
set_clock_uncertainty -hold 8 [get_clocks at_mean]
set_input_delay -add_delay -clock at_mean -max 285 [get_ports ingress_tvalid]
set_input_delay -add_delay -clock at_mean -min 0 [get_ports ingress_tvalid]
set_output_delay -add_delay -clock at_mean -max 320 [get_ports egress_tvalid]
set_output_delay -add_delay -clock at_mean -min 0 [get_ports egress_tvalid]

# Time each port both ways
set worst 0.0
foreach {port side} {ingress_tvalid max ingress_tvalid min egress_tvalid max egress_tvalid min} {
  if {[string match ingress* $port]} {
    set resolved [path_slack $side -from [get_clocks core_clk] -through [get_ports $port]]
    set budget [path_slack $side -from [get_clocks at_mean] -through [get_ports $port]]
  } else {
    set resolved [path_slack $side -through [get_ports $port] -to [get_clocks core_clk]]
    set budget [path_slack $side -through [get_ports $port] -to [get_clocks at_mean]]
  }
  if {$resolved eq "" || $budget eq ""} {
    puts "$label FAIL, no $side path through $port"
    exit 1
  }
  set difference [expr {$resolved - $budget}]
  set worst [expr {max($worst, abs($difference))}]
  puts [format "%s compare %s %s: resolved %.2f ps, against the mean %.2f ps, difference %.2f ps" \
    $label $port $side $resolved $budget $difference]
}
if {$worst > $limit} {
  puts [format "%s compare FAIL, the two forms differ by %.2f ps" $label $worst]
} else {
  puts [format "%s compare PASS, the two forms agree within %.2f ps" $label $worst]
}
