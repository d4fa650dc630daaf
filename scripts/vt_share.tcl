# SLVT share of the standard cells

set slvt_limit_pct 32.0
set layout [lindex $argv 0]

proc finish {ok text} {
  puts "vt_share: [expr {$ok ? "PASS" : "FAIL"}], $text"
  exit [expr {$ok ? 0 : 1}]
}

# Check the input
if {$layout eq "" || ![file exists $layout]} {
  finish 0 "no DEF or netlist at '$layout'"
}
puts "vt_share: counting cells of $layout"

# Sort one master into its threshold voltage
# Fill, tap and decap cells hold no logic and leak little, so they stay out of the share.
array set counts {SLVT 0 LVT 0 RVT 0 physical 0 macros 0}
proc count_master {master} {
  global counts
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr counts(physical)
  } elseif {[string match fakeram* $master]} {
    incr counts(macros)
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    incr counts([dict get {SL SLVT L LVT R RVT} $suffix])
  } else {
    return 0
  }
  return 1
}

set file [open $layout]
set unknown {}
set seen 0
if {[string match *.def $layout]} {

  # Read the COMPONENTS section of a DEF
  set declared -1
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
      set inside 1
    } elseif {$inside && [string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      incr seen
      if {![count_master $master]} {
        lappend unknown $master
      }
    }
  }
  close $file
  if {$declared < 0} {
    finish 0 "no COMPONENTS section in $layout"
  }
  if {$seen != $declared} {
    finish 0 "read $seen components where the DEF declares $declared"
  }
} else {

  # Read the instances of a flat Verilog netlist
  set modules 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
    } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]} {
      if {$master in {module input output inout wire assign reg}} continue
      incr seen
      if {![count_master $master]} {
        lappend unknown $master
      }
    }
  }
  close $file
  if {$modules != 1} {
    finish 0 "$layout holds $modules modules, not one flat module"
  }
}
if {[llength $unknown] > 0} {
  finish 0 "[llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
}

# Report the counts and judge the share
set cells [expr {$counts(SLVT) + $counts(LVT) + $counts(RVT)}]
if {$cells == 0} {
  finish 0 "no standard cells in $layout"
}
puts [format "vt_share: %-5s %7s %7s" vt cells share]
foreach vt {SLVT LVT RVT} {
  puts [format "vt_share: %-5s %7d %6.1f%%" $vt $counts($vt) [expr {100.0 * $counts($vt) / $cells}]]
}
puts "vt_share: $cells standard cells counted, $counts(physical) fill, tap and decap cells and $counts(macros) macros left out"
set share [expr {100.0 * $counts(SLVT) / $cells}]
finish [expr {$share <= $slvt_limit_pct}] [format "SLVT share %.1f%% against a limit of %.0f%%" $share $slvt_limit_pct]
