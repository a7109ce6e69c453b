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

# Clock trunk. The route runs from the clk_core pin east along the south margin to a split below the
# channel between u_port2 and u_port3, west and east to below the partitions' pins and north over the
# southern partitions to them, and north up the channel to the band's tap at its middle.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_pitch 100.0
set trunk_margin_y 2.16
set tap_cell BUFx12f_ASAP7_75t_L
set table_tap_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 24.0
set trunk_ndr_layers {M4 M5 M6 M7}

set balance_tolerance 15.0
# Lead of the tables' read clocks on the band's registers at SS, as the tap of each half gave them on
# t9 (509.9 against 561.7 ps before routing)
set table_lead 50.0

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

# Clock buffers of the trunk, the taps and the balance chains

# Add one buffer at a place, fed by a net, and return its output net
proc add_clock_buffer {name cell x y input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

# Centre of a box in microns
proc centre_of {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a chain of count delay buffers ahead of a buffer's input, named prefix_N
proc delay_ahead_of {target prefix count} {
    global delay_cell
    set input [$target findITerm A]
    set net [$input getNet]
    lassign [centre_of [$target getBBox]] x y
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
        set net [add_clock_buffer ${prefix}_$index $delay_cell [expr {$x - 2.0}] $y $net]
    }
    $input connect $net
}

# Capacitance of the partition's clock pin (fF) and its inner clock latency at one corner, midway
# between the view's shortest and longest clock tree paths (ps)
proc partition_clock_pin {corner} {
    global port_build
    set handle [open $port_build/views/ilkn_port_$corner.lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk_core")} $text]
    if {$start < 0 || ![regexp -start $start {capacitance : ([-0-9.]+)} $text -> capacitance]} {
        error "clock: the $corner view has no clk_core pin"
    }
    set values {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0} { error "clock: the $corner view has no ${kind}_clock_tree_path on clk_core" }
        regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value
        lappend values $value
    }
    return [list $capacitance [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]]
}

# Mean clock arrival at SS of the band's registers, of the partitions' registers (their pins' mean plus
# the inner latency of the partition's view) and the band's offset on them, in ps
proc band_clock_offset {} {
    set band_pins {}
    foreach pin [register_clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "ilkn_port"} { lappend band_pins $pin }
    }
    lassign [partition_clock_pin slow] capacitance latency
    set band [mean_of [pin_arrivals $band_pins slow]]
    set ports [expr {[mean_of [pin_arrivals [get_pins u_port*/clk_core] slow]] + $latency}]
    return [list $band $ports [expr {$band - $ports}]]
}
