# Top floorplan

source flow/ilkn_switch/setup.tcl
source flow/lib/pins.tcl

# Read the netlist with the partition as a macro
read_kit slow [list $port_build/views/ilkn_port.lef] [list $port_build/views/ilkn_port_slow.lib]
read_verilog $build/1_synth.v
link_design $level
set block [ord::get_db_block]

# Size the die round the partitions. Columns start on the M5 track pitch so that the partitions' pins
# meet the top's tracks, and the channel between them is rounded down.
set port_master [[ord::get_db] findMaster ilkn_port]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set west [expr {ceil($margin / 0.048) * 0.048}]
set east [expr {$west + floor(($port_width + $channel) / 0.048) * 0.048}]
set south [expr {ceil($margin / 0.27) * 0.27}]
set north [expr {$south + $port_height + $band_height}]
set width [expr {$east + $port_width + $west}]
set height [expr {$north + $port_height + $south}]
puts [format "floorplan: die %.3f x %.3f um, ratio %.3f" $width $height [expr {$width / $height}]]
puts [format "floorplan: partitions %.3f x %.3f um, channel %.3f um, band %.3f um" \
    $port_width $port_height [expr {$east - $west - $port_width}] $band_height]
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
make_kit_tracks

# Place the partitions in a 2x2 array, the south row mirrored so that every inner edge faces the band
foreach {name x y orientation} [list u_port0 $west $north R0 u_port1 $east $north R0 \
                                       u_port2 $west $south MX u_port3 $east $south MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [[$block findInst $name] getBBox]
    puts [format "floorplan: %s at %.3f %.3f %s" $name [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] $orientation]
}

# Stand the tables upright at the band's ends, ports 0 and 2 west and ports 1 and 3 east, pins inward
set table_master [[ord::get_db] findMaster fakeregfile_128x64]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set table_pitch [expr {$table_width + 2 * $macro_halo + $table_channel}]
set band_centre [expr {$south + $port_height + $band_height / 2}]
set table_y [expr {round(($band_centre - $table_height / 2) / 0.27) * 0.27}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] || ![regexp {u_fc_table(\d)} $name -> table]} continue
    set port [expr {$table / 2}]
    set slot [expr {$port / 2 * 2 + $table % 2}]
    if {$port % 2 == 0} {
        set x [expr {$west + $core_margin + $slot * $table_pitch}]
        set orientation MY
    } else {
        set x [expr {$width - $west - $core_margin - $table_width - $slot * $table_pitch}]
        set orientation R0
    }
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name $name -location [list $x $table_y] -orientation $orientation
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $table_y $orientation]

    # Keep the pin edge's routing channel clear
    keep_pin_channel $inst $table_channel
}

# Cut the rows round the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put each Interlaken pin on the die edge straight across the margin from its partition's pin
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^p([0-3])_} $name -> port]} continue
    set partition_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getName] eq "u_port$port"} { set partition_pin $iterm }
    }
    # Tied ports take the place of the partition pin of the same name
    if {$partition_pin eq ""} {
        set partition_pin [[$block findInst u_port$port] findITerm [string range $name 3 end]]
    }
    if {$partition_pin eq "NULL"} { error "floorplan: $name has no partition pin" }
    set box [$partition_pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$port < 2 ? $height : 0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
}

# Spread the AHB, reset, test and fabric clock pins along the west edge of the band
set track [expr {$pin_pitch_tracks * 0.048}]
set west_pins [ports_matching {clk_fabric ahb_hresetn rst_core_n ahb_* test_mode scan_en scan_in* scan_out*}]
set span [expr {([llength $west_pins] - 1) * $track}]
spread_pins $west_pins west M4 [expr {$band_centre - $span / 2}] [expr {$band_centre + $span / 2}]

# Bring the core clock in at the southwest corner
spread_pins clk_core south M5 2.0 2.0

# Stop on a port that no group has placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no pin" }
}

# Build the power grid
source flow/ilkn_switch/pdn.tcl

# Swap the band's flops for scan flops while the rows are empty
scan_swap_flops scan_en

write_db $build/2_floorplan.odb
