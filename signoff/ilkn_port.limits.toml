# Port partition limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 24,000-instance estimate
cells = 48000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Share of the 2.4% drop at power-virus power (3% at 1.25 times that power) left to the partition
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The specification counts 2.5 mW for each two-port macro in the analysis. The command adds it
# to the power of the macro's view and refuses 0
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Outline at RTL freeze: 54% starting utilization of the frozen netlist and its macros
[[goal]]
figure = "die_area_um2"
max = 14381
