# Switch top level limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling of the top's own cells, twice the 17,000-instance estimate
cells = 34000

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Interlaken streams and calendar status
[[timing.port]]
name = "p*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Share of the 2.4% drop at power-virus power (3% at 1.25 times that power) left to the top
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification counts 2.5 mW for each two-port macro in the analysis. The command adds it
# to the power of the macro's view and refuses 0
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Lowest output's busy share under uniform 256-byte bursts at full input rate
[[goal]]
figure = "bench_uniform_busy_pct"
min = 90

# First word out after it arrives, uncontended
[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 16

# Outline at RTL freeze: the partitions at 54% starting utilization in a 2:1 die
[[goal]]
figure = "die_area_um2"
max = 88801
