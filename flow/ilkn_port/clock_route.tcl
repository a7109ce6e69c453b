# Partition clock arrivals set again on the global route's estimate
#
# The tree stage judges the macros' lead and the port registers' arrivals with the clock wires on M5
# without vias (19 ohm/um), where the routed clock nets extract at about 64 ohm/um. On p12 the macros
# went from 66 to 75 ps ahead of the registers' mean at the tree stage to 58 to 108 ps ahead at
# global route, and the port registers' latest from +16.8 to +43.2 ps, which sign-off read as 47.8 ps
# against 44.4. This stage routes the tree stage's database globally, slows the early macros' clocks
# and moves the leaves of the latest port registers forward, both judged on that one estimate, and
# writes the database for the global route stage. The global route stage runs in a session of its
# own: after further routes and changes in one session, repair_design stopped with EST-0104
# (inconsistent parasitics state), and a second global route's estimate put the registers 8 ps and
# the latest port registers 23 ps earlier than the next session found.

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/ilkn_port/clock_gates.tcl

read_db $build/4_cts.odb
read_corner_libs {slow fast}
set_kit_rc
set_kit_dont_use
read_mode_sdc_after_tree $level func

foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -resistance_aware -congestion_iterations 12 -allow_congestion
estimate_parasitics -global_routing
report_arrivals macros [get_pins *.u_macro/?clk] {slow fast} [register_clock_pins]
report_arrivals ports [port_register_pins] {slow fast}

# Macros more than 10 ps ahead of their lead, slowed by the tree's own buffer: one BUFx2 before the
# two clock pins (25 fF each) added 132 ps at SS. On p15, a trial, one BUFx12 took slice 1's macros from 44 ps
# early to within 8 ps of the lead by the next stage's global route.
pad_early_macro_clocks $macro_lead 10.0 slow BUFx12_ASAP7_75t_L

# Port registers more than port_excess ps after the port registers' mean. A tap's arrival counts
# 1.5 ps for each um of the new stub, as this estimate read on a macro buffer moved 52 um (it landed
# 94 ps after its tap).
hang_late_port_leaves [port_register_pins] $port_excess 40 slow clk_core [port_register_pins] {} 1.5
write_db $build/5_0_clock.odb
