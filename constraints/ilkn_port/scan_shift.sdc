# Partition, scan shift

create_clock -name clk_core -period 10000 [get_ports clk_core]
source constraints/common/margins.sdc

# Hold every flop in shift, and every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on as at the top, where it bypasses the reset synchronizer during shift
set_case_analysis 1 [get_ports test_mode]

source constraints/ilkn_port/drivers.sdc
source constraints/ilkn_port/budgets.sdc
