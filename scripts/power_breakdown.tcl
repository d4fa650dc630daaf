# Register clock-pin power

# Flush every line, so that the caller can show them as progress
fconfigure stdout -buffering line

# Read the routed layout at TT
# The inputs come from POWER_LIBS, POWER_ODB, POWER_SPEF, POWER_SDC, POWER_ACTIVITY and POWER_OUT.
suppress_message STA 1212
foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
read_db $env(POWER_ODB)
read_spef $env(POWER_SPEF)
source $env(POWER_SDC)
puts "power_breakdown: design and parasitics read"

# Apply the workload's activity
# The activity file fills an array in ::so, which must exist before it is sourced.
namespace eval ::so {}
source $env(POWER_ACTIVITY)
puts "power_breakdown: activity applied"

# Find the registers and their pins
set registers {}
foreach instance [get_cells *] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [get_property $instance ref_name]]} {
        lappend registers $instance
    }
}
set data_pins {}
set unannotated 0
foreach instance $registers {
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
        regexp {[^/]+$} [get_full_name $pin] port
        if {$port in {D SI SE Q QN}} {
            lappend data_pins $pin [lindex [get_property $pin activity] 1]
        }
    }
}
puts "power_breakdown: [llength $registers] registers, [expr {[llength $data_pins] / 2}] data pins, $unannotated register pins without workload activity"
if {[llength $registers] == 0 || $unannotated > 0} {
    puts "power_breakdown: FAIL the registers are missing or not annotated"
    exit 1
}

# Write each register's power to a table
proc write_register_power {path registers} {
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    foreach instance $registers {
        set power [sta::instance_power $instance [sta::cmd_scene]]
        puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}[lrange $power 0 2]] \t]
    }
    close $table
}

# Report the registers as annotated
write_register_power $env(POWER_OUT)/registers_workload.tsv $registers
puts "power_breakdown: wrote registers_workload.tsv"

# Hold every data-side pin still, so that only the CLK pin draws internal power
# The duty is kept, because the CLK pin's internal power depends on the state of D, SE, SI and QN.
# It is read before any change, since each read after a change propagates the activity again.
foreach {pin duty} $data_pins {
    sta::set_power_pin_activity $pin 0.0 $duty
}
write_register_power $env(POWER_OUT)/registers_clock.tsv $registers
puts "power_breakdown: wrote registers_clock.tsv"
