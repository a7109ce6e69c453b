# Top back-end settings

source flow/lib/backend.tcl
set corners {slow fast}

# Read every corner's cell Liberty, and the partition's own view for each corner
proc read_top_corners {} {
    global corners port_build
    read_corner_libs $corners
    foreach corner $corners {
        read_liberty -corner $corner $port_build/views/ilkn_port_$corner.lib
    }
}

# Extract the routed wires and annotate every corner with them. The kit has one set of extraction rules.
proc extract_routed {spef_file} {
    global corners platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
}

# Repair hold with the kit's delay cells freed. The platform bars them with the other *xp* cells, and
# plain buffers took about four cells for each Interlaken input bit. Setup slack is kept, because an
# HB4 that mends 8 ps of hold at fast costs 84 ps at slow on the partitions' tx_ready inputs.
proc repair_hold {margin} {
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# Clock trunk. The route runs from the clk_core pin east along the south margin, north up the channel
# between u_port2 and u_port3 to the band's middle, and then west and east to the partitions' pins.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_pitch 100.0
set trunk_margin_y 2.16
set tap_cell BUFx12f_ASAP7_75t_L
set table_tap_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 24.0
set trunk_ndr_layers {M4 M5 M6 M7}

set balance_tolerance 15.0

# Repair
set setup_margin 5
set hold_margin 5
set eco_hold_margin 2

# Global route
set layer_adjustment $grt_adjustments
# Three overflow rounds only. After ten rounds on the band the router dropped the trunk's rule
# (GRT-0273) and started ten more, past 40 minutes in all.
set congestion_iterations 3

# Package bumps of each rail, modelled as square pads with source points along the M9 straps under them
set bump_pitch 50.0
set bump_pad 20.0
set bump_point_step 4.0
