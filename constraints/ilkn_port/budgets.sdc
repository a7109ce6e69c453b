# Partition port budgets

# Every port is registered inside the partition and, at the top, in the band or next to the top's
# own pins. Half of the core cycle is left outside for the band's register and the wire across the
# band, or for the top's 400 ps pin budget and its port buffer.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside [expr {0.5 * [get_property [get_clocks clk_core] period]}]

set inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni {clk_core scan_en test_mode}} {
        lappend inputs $port
    }
}
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
