# Liberty of one corner for the view checks

# Read the kit's cells of the corner and the SRAM
# The clock gates' clock arc carries a condition on ENA and SE, with which the timer passes no clock edge while
# scan_en holds SE high, so in shift mode only the ungated registers would be clocked. The sequential files are
# therefore read from a copy without that condition, written to liberty_dir.
proc read_corner_liberty {platform_dir corner liberty_dir} {
  file mkdir $liberty_dir
  foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    set source [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    set channel [open $source]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set arc ""
    set removed 0
    foreach line $lines {
      if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set arc timing
      } elseif {[string match "*\{*" $line]} {
        set arc ""
      } elseif {$arc eq "timing" && [regexp {^\s*timing_type\s*:\s*combinational_fall;} $line]} {
        set arc fall
      }
      if {$arc eq "fall" && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
        incr removed
        continue
      }
      lappend kept $line
    }
    if {$removed == 0} {
      error "no clock gate condition found in $source"
    }

    # Write each copy under a name of its own and rename it, since sessions of the same corner may run together
    set copy $liberty_dir/[file tail $source]
    set partial $copy.[pid]
    set channel [open $partial w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    file rename -force $partial $copy
    read_liberty $copy
  }
  set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
  read_liberty $platform_dir/lib/NLDM/$sram_macro.lib
}
