# Top global route

source flow/ilkn_switch/setup.tcl

read_db $build/3_place.odb
read_kit_libs slow [list $port_build/views/ilkn_port_slow.lib]
read_mode_sdc $level func
set_kit_rc

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to the power mesh
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Stop overflow repair after three rounds. The map is what this stage is for, and ten rounds on the
# band ran past 25 minutes without clearing it.
global_route -congestion_iterations 3 -congestion_report_file $build/4_grt_congestion.rpt -allow_congestion -verbose

# Report the slow corner on routed parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/4_grt_paths.rpt
report_stage $build/4_grt.rpt
write_db $build/4_grt.odb

# Draw the congestion map, which needs this session's routing
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width 1600 $build/4_grt_congestion.png
