# Partition clock tree

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/ilkn_port/clock_gates.tcl

read_db $build/3_place.odb
read_corner_libs {slow fast}
read_mode_sdc $level func
set_kit_rc
set_kit_dont_use
allow_slvt 0

# Estimate clock wires on M5, where the router puts them, rather than at the platform's average
set_wire_rc -clock -layer M5

# Take the macro clock pins off the net, so that the tree builder gives them no macro tree of their own
set macro_clock_pins [take_macro_clock_pins clk_core]

# Take the clock gates off too, so that the builder gives them no tree of their own
set gate_clock_pins [take_gate_clock_pins clk_core ICGx3_ASAP7_75t_L]

# Build the register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each gate on the tree where its registers arrive with the others
hang_gate_clocks $gate_clock_pins 100 slow

# Hang each macro on the tree at a tap about macro_lead ps ahead of the registers at SS, for the macros'
# input hold
hang_macro_clocks $macro_clock_pins $macro_lead BUFx12_ASAP7_75t_L 60 60 slow

# Pull the leaves of the latest port registers forward. The tree builder balances all 8,330
# registers together, and its latest leaves put a few port registers 45 ps after the mean at SS,
# where sign-off allows 44.4 ps across all 1,359 of them.
hang_late_port_leaves [port_register_pins] 20.0 100 slow
detailed_placement
check_placement -verbose

# Report arrivals at both corners
estimate_parasitics -placement
set port_pins [port_register_pins]
set register_pins [register_clock_pins]
report_arrivals registers $register_pins {slow fast}
report_arrivals ports $port_pins {slow fast} $register_pins
report_arrivals macros [get_pins *.u_macro/?clk] {slow fast} $register_pins
write_db $build/4_1_cts.odb
