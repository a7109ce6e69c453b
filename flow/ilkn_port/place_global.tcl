# Partition global placement and scan stitching

source flow/ilkn_port/setup.tcl

read_db $build/2_floorplan.odb
read_kit_libs slow
read_mode_sdc $level func
set_kit_rc
set_kit_dont_use

# Place timing-driven at the slow corner
global_placement -density $place_density -timing_driven

# Stitch four chains by location
scan_stitch clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}} \
    {*first_stage*} 5.4

# Legalize so that the database can be checked
detailed_placement
write_db $build/3_1_place_global.odb
