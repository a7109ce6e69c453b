# Flat timing of the assembled block

source scripts/flat_design.tcl
set check flat-timing
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tree_built $::env(FLAT_TREE)
set setup_limit $::env(FLAT_SETUP_LIMIT)
set hold_limit $::env(FLAT_HOLD_LIMIT)
set start [clock seconds]

if {[catch {
    read_flat_design $check $corner
    read_flat_sdc $check $mode $tree_built
    check_annotation $check

    # Prove the scan inputs' exception on these netlists before reading it
    if {$mode eq "func"} {
        if {[prove_scan_inputs $check]} { error "the scan inputs reach more than the chain heads" }
        read_sdc constraints/ilkn_switch/flat_func.sdc
        puts "$check: read constraints/ilkn_switch/flat_func.sdc"
    }

    puts "$check: timing $mode at $corner"
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]
    set hold_tns [sta::total_negative_slack -min]
    foreach value [list $setup_wns $hold_wns] {
        if {![string is double -strict $value] || abs($value) > 1e6} { error "no constrained path ($value)" }
    }
} message]} {
    flat_fail $check "$mode $corner stopped: $message"
}

# Keep the worst paths for the reader
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} >> $report
puts "$check: worst paths in $report"

# Judge each figure
set failures 0
foreach {name value limit} [list "setup WNS" $setup_wns $setup_limit "hold WNS" $hold_wns $hold_limit] {
    set verdict [expr {$value >= $limit ? "ok" : "MISS"}]
    if {$verdict ne "ok"} { incr failures }
    puts [format "%s: %s %s %s %.1f ps, limit %.1f ps, %s" $check $mode $corner $name $value $limit $verdict]
}
puts [format "%s: %s %s setup TNS %.1f ps" $check $mode $corner $setup_tns]
puts [format "%s: %s %s hold TNS %.1f ps" $check $mode $corner $hold_tns]
puts "$check: $mode $corner took [expr {[clock seconds] - $start}] s"

if {$failures} {
    puts "FAIL: $check $mode $corner"
    exit 1
}
puts "PASS: $check $mode $corner"
