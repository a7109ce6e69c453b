# Scan inputs in the functional mode

source scripts/flat_design.tcl
set check scan-inputs

if {[catch {
    read_flat_netlists $check slow
    read_flat_sdc $check func 0
    set misses [prove_scan_inputs $check]
} message]} {
    flat_fail $check "stopped: $message"
}

if {$misses} {
    puts "FAIL: $check"
    exit 1
}
puts "PASS: $check"
