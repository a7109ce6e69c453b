# Partition, functional mode

create_clock -name clk_core -period 888 [get_ports clk_core]
source constraints/common/margins.sdc

# Hold scan shift and the test bypasses off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ilkn_port/drivers.sdc
source constraints/ilkn_port/budgets.sdc
