# Port partition sign-off
include = "signoff/ilkn_port.limits.toml"
# Give each tool more time than a small block needs
patience = 2
design = "designs/ilkn_port.json"

# The partition's build folder; -D port_build=FOLDER judges a trial build in another folder
[vars]
port_build = "build/ilkn_port"

[files]
synth = "$port_build/1_synth.v"
odb = "$port_build/6_final.odb"
gds = "$port_build/6_final.gds"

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

# Scan is stitched after placement; the RTL declares its ports and ties them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# Configuration fields that no register holds
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the remap entry and threshold registers, which read as zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no asynchronous reset to bypass; the pin keeps the interface equal to the band's"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "reserved register bits read as zero"

[[allow]]
what = "constant_output"
names = ["tx_channel[6]", "tx_channel[7]"]
reason = "output channels are 0 to 63, so the two upper bits of the transmit channel are zero"
