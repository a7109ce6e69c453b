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
