# Clock-domain crossings

# clk_core and clk_fabric are asynchronous. Every crossing ends on a two-flop synchronizer or on data
# held stable under a synchronized handshake, so the data delay is bounded to one core period and the
# hold check, which has no meaning between unrelated edges, is dropped.

# Bound core to fabric
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Drop hold from core to fabric, as there is no fixed edge relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Bound fabric to core
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Drop hold from fabric to core, as there is no fixed edge relation
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Bound the asynchronous core reset into its synchronizer and the test bypass
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_core_n]
# Drop hold on the asynchronous core reset, whose release the synchronizer retimes
set_false_path -hold -from [get_ports rst_core_n]
