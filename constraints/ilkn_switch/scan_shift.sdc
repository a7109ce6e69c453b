# Top, scan shift

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
source constraints/common/margins.sdc

# Hold every flop in shift, and every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]

# Bypass the reset synchronizer, so that the tester drives the core reset from its pin
set_case_analysis 1 [get_ports test_mode]

source constraints/ilkn_switch/drivers.sdc
source constraints/ilkn_switch/budgets.sdc
source constraints/ilkn_switch/crossings.sdc
