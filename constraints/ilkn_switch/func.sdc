# Top, functional mode

create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
source constraints/common/margins.sdc

# Hold scan shift and the reset synchronizer bypass off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ilkn_switch/drivers.sdc
source constraints/ilkn_switch/budgets.sdc
source constraints/ilkn_switch/crossings.sdc

# The bridge's table read-back. IDLE sets read_select beside read_enable, the table reads at the next
# edge, and WAIT_READ takes the selected word into ack_rdata at the edge after that, so read_select has
# two core periods to reach ack_rdata's data pins. The bridge core's assertion fails any bench run in
# which read_select changes at the edge before ack_rdata takes the table word, and the negative case of
# make bench-read-select shows it failing on a core that does so. The table's own read data keeps its
# one-cycle check.
set read_select_cells [get_cells {u_bridge_core.read_select*}]
set ack_rdata_inputs {}
foreach pin [get_pins -of_objects [get_cells {u_bridge_core.ack_rdata*}]] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend ack_rdata_inputs $pin }
}
# Two core periods for setup from read_select into ack_rdata, on the bridge's read sequence above
set_multicycle_path 2 -setup -from $read_select_cells -to $ack_rdata_inputs
# Hold stays on the launch edge, as for any one-cycle path
set_multicycle_path 1 -hold -from $read_select_cells -to $ack_rdata_inputs
