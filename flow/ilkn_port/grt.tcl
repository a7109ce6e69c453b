# Partition global route

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/ilkn_port/repair.tcl

read_db $build/5_0_clock.odb
read_corner_libs {slow fast}
set_kit_rc
set_kit_dont_use
read_mode_sdc_after_tree $level func

# Take the tree's non-default rules off the clock nets. With them, the router restarted its overflow
# rounds for every clock net whose rule it dropped, and ran for over ten minutes.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Route signals on M2 to M6 and clocks on M4 to M6, with the capacity reserves of setup.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Assign layers by resistance: without it, the router laid long nets as M2-M3 staircases under the
# macro row (a read-address net over 94 um, 263 ps at SS), and setup stayed at -106.0 ps after repair
global_route -resistance_aware -congestion_iterations 12 -congestion_report_file $build/5_1_grt_congestion.rpt -allow_congestion -verbose

# Repair on routed parasitics, then legalize and reroute the nets that moved. The placement estimate
# had left one BUFx2 driving 24 of the tx_ready enables, 187 ps at SS once its wires were routed.
estimate_parasitics -global_routing
report_corners $build/5_1_grt_before.rpt {slow fast}
allow_slvt 0
repair_design
allow_slvt 1
repair_setup 5
repair_hold 10 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/5_1_grt_congestion_incremental.rpt -allow_congestion

# Check antennas by the technology's rules
check_antennas -report_file $build/5_1_grt_antenna.rpt

# Report both corners on routed parasitics
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/5_1_grt_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    >> $build/5_1_grt_paths.rpt
report_arrivals ports [port_register_pins] {slow fast} [register_clock_pins]
report_arrivals ports_own_mean [port_register_pins] {slow fast}
report_arrivals macros [get_pins *.u_macro/?clk] {slow fast} [register_clock_pins]
report_corners $build/5_1_grt.rpt {slow fast}
write_db $build/5_1_grt.odb
