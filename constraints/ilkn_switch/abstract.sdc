# Top, functional mode for its timing model

# Write the model without driving cells, which would otherwise be counted into every arc
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
source constraints/common/margins.sdc

# Hold scan shift and the reset synchronizer bypass off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]
source constraints/ilkn_switch/budgets.sdc
source constraints/ilkn_switch/crossings.sdc
