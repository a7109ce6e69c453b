# Port partition sign-off
include = "signoff/ilkn_port.limits.toml"
design = "designs/ilkn_port.json"

[files]
synth = "build/ilkn_port/1_synth.v"
odb = "build/ilkn_port/6_final.odb"
gds = "build/ilkn_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_port/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ilkn_port/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/common/fakeregfile_128x64.sv"]

# Partition port budgets: half of the period outside, for the band's register and the wire to it
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
