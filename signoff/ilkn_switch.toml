# Switch top-level sign-off
include = "signoff/ilkn_switch.limits.toml"
design = "design.json"

[files]
synth = "build/ilkn_switch/1_synth.v"
odb = "build/ilkn_switch/6_final.odb"
gds = "build/ilkn_switch/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_switch/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ilkn_switch/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/common/fakeregfile_128x64.sv"]

[[macro]]
name = "ilkn_port"
lef = "build/ilkn_port/views/ilkn_port.lef"
gds = "build/ilkn_port/6_final.gds"
lib = { slow = "build/ilkn_port/views/ilkn_port_slow.lib", fast = "build/ilkn_port/views/ilkn_port_fast.lib", typical = "build/ilkn_port/views/ilkn_port_typical.lib" }

# Scan chain ports: 10% of their chain clock's period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clock and reset pins: the same driver as the data ports
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx4_ASAP7_75t_L"

# Interlaken streams and AHB-Lite keep their functional budgets in scan shift
[[timing.port]]
name = "p*"
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
