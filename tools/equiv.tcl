# Netlist for the equivalence check

set platform_dir $::env(PLATFORM_DIR)
set layout $::env(EQUIV_DEF)
set netlist $::env(EQUIV_NETLIST)

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $layout
set block [ord::get_db_block]

# Leave out cells without logic
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
set physical [lsort -unique $physical]
puts "equiv netlist: leaving out [llength $physical] kinds of fill, tap and decap cell"

write_verilog -remove_cells $physical $netlist.full

# Take the scan outputs off
# The reference has no chains, so scan_out leaves the port list and its nets stay as inner wires.
set text [read [set file [open $netlist.full]]]
close $file
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set removed [regsub {,\s*scan_out\)} $header ")" header]
incr removed [regsub {,\s*scan_out,} $header "," header]
incr removed [regsub {\(scan_out,\s*} $header "(" header]
set body [string range $text [expr {$header_end + 1}] end]
incr removed [regsub -line {^(\s*)output (\[\d+:\d+\] )?scan_out;$} $body {\1wire \2scan_out;} body]
if {$removed != 2} {
  puts "equiv netlist: FAIL, scan_out not found once in the port list and once as an output"
  exit 1
}
set file [open $netlist w]
puts -nonewline $file $header$body
close $file
file delete $netlist.full
puts "equiv netlist: wrote $netlist from $layout, without scan_out"
