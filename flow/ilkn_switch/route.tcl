# Top detailed route

source flow/ilkn_switch/setup.tcl
source flow/ilkn_switch/backend.tcl

read_db $build/5_1_grt.odb
read_top_corners
set_kit_rc

# Route on the global route's guides
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $build/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Write the database before extraction, which drops the router's patches
write_db $build/5_2_route.odb

# Report both corners on the routed wires. The constraints are read after the extraction, because
# at_mean_arrival picks the port budgets' reference register on the clock arrivals that the session
# holds when the SDC is read, as sign-off does on its extraction.
extract_routed $build/5_2_route.spef
read_mode_sdc_after_tree $level func
report_corners $build/5_2_route.rpt $corners
set handle [open $build/5_2_route.rpt a]
puts $handle "router_violations $violations"
close $handle
