# Top power with the partitions' own

set check power-ir
set odb $::env(POWER_TOP_ODB)
set spef $::env(POWER_TOP_SPEF)
set vcd $::env(POWER_TOP_VCD)
set scope $::env(POWER_TOP_SCOPE)
set port_view $::env(POWER_PORT_VIEW)
set port_log $::env(POWER_PORT_LOG)
set out_dir $::env(POWER_OUT)
set macro_budget_mw $::env(POWER_MACRO_BUDGET_MW)
set min_annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)

proc fail {message} {
    global check
    puts "$check: top: $message"
    puts "FAIL: $check top"
    exit 1
}

foreach file [list $odb $spef $vcd $port_view $port_log constraints/ilkn_switch/func.sdc] {
    if {![file readable $file]} { fail "missing file $file" }
}
file mkdir $out_dir

# Take the partition's power from its own run
set handle [open $port_log]
set log [read $handle]
close $handle
if {![regexp -line {^power-ir: total ([0-9.]+) mW} $log -> port_mw]} { fail "unparsed: no partition total in $port_log" }
if {![regexp -line {^power-ir: macros ([0-9.]+) mW} $log -> port_macro_mw]} { fail "unparsed: no partition macro power in $port_log" }
puts "$check: top: partition $port_mw mW, of which macros $port_macro_mw mW, from $port_log"

# Read the top at the typical corner with the partition's timing view
source flow/lib/kit.tcl
suppress_message ORD 2011
if {[catch {
    read_db $odb
    read_kit_libs typical [list $port_view]
    read_spef $spef
    read_sdc constraints/ilkn_switch/func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "stopped reading the top: $message"
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
puts "$check: top: read $odb, $spef and the func constraints at TT"

# Annotate the workload's activity
puts "$check: top: reading $vcd under $scope"
if {[catch { read_vcd -scope $scope $vcd } message]} { fail "stopped reading $vcd: $message" }

# Count the annotated pins of the top's own cells. The partitions' pins are not dumped.
set partitions {}
set partition_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ilkn_port"} continue
    lappend partitions $inst
    incr partition_pins [llength [get_pins -of_objects [get_cells [$inst getName]]]]
}
if {[llength $partitions] != 4} { fail "found [llength $partitions] partitions, not 4" }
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
if {$from_vcd == 0} { fail "no pin took its activity from $vcd" }
set pins [expr {$from_vcd + [dict get $annotation unannotated]}]
set own_pins [expr {$pins - $partition_pins}]
set annotated_pct [expr {100.0 * $from_vcd / $own_pins}]
puts [format "%s: top: %d of the %d pins and ports outside the partitions (%.1f%%) annotated from the simulation" \
    $check $from_vcd $own_pins $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
    fail [format "only %.1f%% of the pins have simulated activity, below %.0f%%" $annotated_pct $min_annotated_pct]
}

# Count the activity that power uses, by origin, on the top's own cells
set origins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ilkn_port"} continue
    dict incr origins [lindex [get_property $pin activity] 2]
}
set summary {}
dict for {origin count} $origins { lappend summary "$origin $count" }
puts "$check: top: cell pins by the origin of their activity: [join $summary {, }]"

# Sum the top's own power
if {[catch { set groups [sta::design_power $scene] } message]} { fail "power stopped: $message" }
if {[llength $groups] != 24} { fail "unparsed: design power '$groups'" }
set total [lindex $groups 3]
set views 0.0
foreach inst $partitions {
    set views [expr {$views + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
}
set macro_power 0.0
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set macro_power [expr {$macro_power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    incr macros
}
if {$macros != 8} { fail "found $macros tables, not 8" }
if {![string is double -strict $total] || $total <= 0} { fail "unparsed: power '$total'" }
set own_mw [expr {1e3 * ($total - $views)}]
report_power > $out_dir/power.rpt
puts [format "%s: top: own cells and tables %.2f mW, of which tables %.2f mW (the partitions' views add %.3f mW, left out)" \
    $check $own_mw [expr {1e3 * $macro_power}] [expr {1e3 * $views}]]

# Add four partitions
set block_mw [expr {$own_mw + 4 * $port_mw}]
set block_macro_mw [expr {1e3 * $macro_power + 4 * $port_macro_mw}]
puts [format "%s: top: assembled block %.2f mW, of which the 40 macros %.2f mW" $check $block_mw $block_macro_mw]
puts [format "%s: top: with %.1f mW a macro the assembled block would draw %.2f mW" $check $macro_budget_mw \
    [expr {$block_mw - $block_macro_mw + 40 * $macro_budget_mw}]]
puts "PASS: $check top"
