# Partition power and static drop

set check power-ir
set odb $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set out_dir $::env(POWER_OUT)
set limit $::env(POWER_IR_LIMIT_PCT)
set volts $::env(POWER_SUPPLY_V)
set macro_budget_mw $::env(POWER_MACRO_BUDGET_MW)
set min_annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)
set nets {VDD VSS}

proc fail {message} {
    global check
    puts "$check: $message"
    puts "FAIL: $check"
    exit 1
}

foreach value [list $limit $volts $macro_budget_mw $min_annotated_pct] {
    if {![string is double -strict $value]} { fail "unparsed: setting '$value'" }
}
foreach file [list $odb $spef $vcd constraints/ilkn_port/func.sdc] {
    if {![file readable $file]} { fail "missing file $file" }
}
file mkdir $out_dir

# Read the partition at the typical corner
source flow/lib/kit.tcl
suppress_message ORD 2011
if {[catch {
    read_db $odb
    read_kit_libs typical
    read_spef $spef
    read_sdc constraints/ilkn_port/func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "stopped reading the partition: $message"
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
puts "$check: read $odb, $spef and the func constraints at TT"

# Annotate the workload's activity
puts "$check: reading $vcd under $scope"
if {[catch { read_vcd -scope $scope $vcd } message]} { fail "stopped reading $vcd: $message" }

# Count the pins that the simulation annotated
sta::redirect_file_begin $out_dir/annotation.rpt
report_activity_annotation
sta::redirect_file_end
set annotation {}
set handle [open $out_dir/annotation.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { dict set annotation $origin $count }
}
close $handle
if {![dict exists $annotation unannotated]} { fail "unparsed: $out_dir/annotation.rpt" }
set from_vcd [expr {[dict exists $annotation vcd] ? [dict get $annotation vcd] : 0}]
set pins [expr {$from_vcd + [dict get $annotation unannotated]}]
if {$from_vcd == 0} { fail "no pin took its activity from $vcd" }
set annotated_pct [expr {100.0 * $from_vcd / $pins}]
puts [format "%s: %d of %d pins and ports (%.1f%%) annotated from the simulation" $check $from_vcd $pins $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
    fail [format "only %.1f%% of the pins have simulated activity, below %.0f%%" $annotated_pct $min_annotated_pct]
}

# Count the activity that power uses, by origin. Pins of ungated clock nets take the clock's.
set origins {}
set driven {}
foreach pin [get_pins -hierarchical *] {
    set direction [get_property $pin direction]
    if {$direction eq "internal"} continue
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$direction eq "output"} { dict incr driven $origin }
}
foreach {label counts} [list "cell pins" $origins "cell outputs" $driven] {
    set summary {}
    dict for {origin count} $counts { lappend summary "$origin $count" }
    puts "$check: $label by the origin of their activity: [join $summary {, }]"
}

# Sum the power
if {[catch { set groups [sta::design_power $scene] } message]} { fail "power stopped: $message" }
if {[llength $groups] != 24} { fail "unparsed: design power '$groups'" }
lassign $groups internal switching leakage total
set clock_power [lindex $groups 15]
set macros {}
set macro_power 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    if {![string is double -strict $power]} { fail "unparsed: power of [$inst getName]" }
    lappend macros $inst
    set macro_power [expr {$macro_power + $power}]
}
if {[llength $macros] != 8} { fail "found [llength $macros] macros, not 8" }
foreach value [list $total $macro_power] {
    if {![string is double -strict $value] || $value <= 0} { fail "unparsed: power '$value'" }
}
set logic_power [expr {$total - $macro_power}]
report_power > $out_dir/power.rpt
puts [format "%s: total %.2f mW (internal %.2f, switching %.2f, leakage %.3f, clock network %.2f)" $check \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $clock_power}]]
puts [format "%s: macros %.2f mW (%.2f mW a macro, %.1f%% of the total), the rest %.2f mW" $check \
    [expr {1e3 * $macro_power}] [expr {1e3 * $macro_power / 8}] [expr {100.0 * $macro_power / $total}] [expr {1e3 * $logic_power}]]
puts [format "%s: with %.1f mW a macro the total would be %.2f mW" $check $macro_budget_mw \
    [expr {1e3 * $logic_power + 8 * $macro_budget_mw}]]

# Find the worst drop in a voltage file
proc worst_drop {file net} {
    global volts
    set worst {0.0 none 0 0}
    set rows 0
    set handle [open $file]
    gets $handle header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { fail "unparsed: header of $file" }
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {![string is double -strict $voltage]} { fail "unparsed: $line in $file" }
        incr rows
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
    }
    close $handle
    if {$rows == 0} { fail "$file has no instance pin" }
    return [linsert $worst end $rows]
}

# Solve both rails over the partition's own M6 supply pins
proc solve {label} {
    global nets out_dir volts check drops
    foreach net $nets {
        set voltages $out_dir/$net.$label.voltage.csv
        file delete $voltages
        puts "$check: $net solving at $label power"
        if {[catch { analyze_power_grid -net $net -voltage_file $voltages } message]} {
            fail "$net solve at $label stopped: $message"
        }
        if {![file readable $voltages]} { fail "$net solve at $label wrote no $voltages" }
        lassign [worst_drop $voltages $net] drop inst x y rows
        set drops($net,$label) [expr {100.0 * $drop / $volts}]
        puts [format "%s: %s at %s power %.3f%% (%.2f mV) at %s (%s, %s um), %d pins" \
            $check $net $label $drops($net,$label) [expr {1e3 * $drop}] $inst $x $y $rows]
    }
}

# Feed each rail at the partition's own supply pins, as sign-off feeds a block without sources
foreach net $nets {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
        }
    }
    if {[dict size $layers] != 1} { fail "$net pins are on layers '[dict keys $layers]', not on one" }
    puts "$check: $net fed at [dict values $layers] pin shapes on [dict keys $layers]"
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Stop on a rail that does not reach every cell
foreach net $nets {
    if {[catch { check_power_grid -net $net -error_file $out_dir/$net.unconnected.rpt } message]} {
        fail "$net grid is not connected: $message"
    }
}
solve 1x

# Add a quarter of each instance's power for the 1.25x solve. The solver adds a set power to the
# one that it takes from timing, so each instance is given 0.25 times its own.
set counted 0
set added 0.0
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set power [lindex [sta::instance_power $sta_inst $scene] 3]
    if {$power > 0} {
        psm::set_inst_power $inst $scene [expr {0.25 * $power}]
        set added [expr {$added + 0.25 * $power}]
        incr counted
    }
}
puts [format "%s: %d instances raised by a quarter, %.2f mW added to the %.2f mW from timing" $check $counted \
    [expr {1e3 * $added}] [expr {1e3 * $total}]]
solve 1.25x

# Judge the rails
set failures 0
foreach net $nets {
    set verdict [expr {$drops($net,1x) <= $limit ? "ok" : "MISS"}]
    if {$verdict ne "ok"} { incr failures }
    puts [format "%s: %s %.3f%% at 1x and %.3f%% at 1.25x, limit %.2f%% at 1x (%.3f%% at 1.25x), %s" $check $net \
        $drops($net,1x) $drops($net,1.25x) $limit [expr {1.25 * $limit}] $verdict]
}

if {$failures} {
    puts "FAIL: $check"
    exit 1
}
puts "PASS: $check"
