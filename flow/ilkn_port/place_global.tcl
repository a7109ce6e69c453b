# Partition global placement and scan stitching

source flow/ilkn_port/setup.tcl

read_db $build/2_floorplan.odb
read_kit_libs slow
read_mode_sdc $level func
set_kit_rc
set_kit_dont_use

# Place timing-driven at the slow corner, and routability-driven against the global router's
# estimate with the routing layers and reserves of global routing. Placed by timing alone, the cells
# near the pin edges reached 73 to 83% of the rows after repair, against about 65% elsewhere, and the
# first round of detailed routing left most of its markers (M2 end-of-line and shorts) there.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven -routability_driven

# Stitch four chains by location
scan_stitch clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}} \
    {*first_stage*} 5.4

# Legalize so that the database can be checked
detailed_placement
write_db $build/3_1_place_global.odb
