# Flow checks for CI

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
source flow/lib/kit.tcl
read_db $database
read_kit_libs slow
set failures {}

# Check that every macro and cell is legal
if {[catch {check_placement -verbose} message]} {
    puts "ci: check_placement failed: $message"
    lappend failures placement
} else {
    puts "ci: check_placement clean"
}

# Check that each supply is one connected net with its pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ci: check_power_grid $net failed: $message"
        lappend failures "grid $net"
    } else {
        puts "ci: check_power_grid $net connected"
    }
}

# Read the mode's constraints; a name that matches nothing is reported by the timer
puts "ci: reading constraints/$level/$mode.sdc"
read_sdc constraints/$level/$mode.sdc

# Whether a register's clock comes straight from a clock gate
proc behind_gate {instance} {
    set clock_pin [get_pins -quiet $instance/CLK]
    if {![llength $clock_pin]} { return 0 }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    return [expr {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}]
}

# Run check_setup. OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in
# scan shift it leaves the registers behind the gates, and the scan inputs that they feed, untimed.
# Sign-off times them. Count those apart.
set gated 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set others {}
    foreach name [lrange $error 1 end] {
        set instance [file dirname $name]
        set source ""
        if {[file tail $name] eq "SI"} {
            set source [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        }
        if {$mode eq "scan_shift" && [string match "*unconstrained endpoints*" $message]
            && ([behind_gate $instance] || ([llength $source] && [behind_gate [get_full_name [get_cells -of_objects $source]]]))} {
            incr gated
        } else {
            lappend others $name
        }
    }
    if {[llength $others] || [llength $error] == 1} {
        puts "ci: check_setup in $mode: $message"
        foreach name [lrange $others 0 19] { puts "ci:   $name" }
        lappend failures "check_setup $mode"
    }
}
if {$gated} {
    puts "ci: note: $gated endpoints behind clock gates held open by scan_en are left to sign-off"
}
if {"check_setup $mode" ni $failures} {
    puts "ci: check_setup clean in $mode"
}

if {[llength $failures]} {
    puts "FAIL: [join $failures {, }]"
    exit 1
}
puts "PASS: flow checks of $level in $mode"
