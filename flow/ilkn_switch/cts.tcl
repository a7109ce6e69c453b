# Top clock tree

source flow/ilkn_switch/setup.tcl
source flow/ilkn_switch/backend.tcl

read_db $build/3_place.odb
read_top_corners
read_mode_sdc $level func
set_kit_rc
set_kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, which the platform's clock figure overstates by more than twice
set_wire_rc -clock -layer M5

# Run a buffer chain along a path of points, evenly spaced at no more than the trunk pitch, and
# return the last net. The path's own end has the next stage's buffer, so none is put there.
proc add_trunk {prefix input_net points} {
    global trunk_cell trunk_pitch
    set segments {}
    set total 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend segments [list $x0 $y0 $x1 $y1 $total $length]
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $trunk_pitch)) - 1)}]
    set net $input_net
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$total * ($index + 1) / ($count + 1)}]
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1 start length
            if {$distance > $start + $length} continue
            set fraction [expr {($distance - $start) / $length}]
            set x [expr {$x0 + $fraction * ($x1 - $x0)}]
            set y [expr {$y0 + $fraction * ($y1 - $y0)}]
            break
        }
        set net [add_clock_buffer ${prefix}_$index $trunk_cell $x $y $net]
    }
    return $net
}

# Take the tables' clock pins off both clocks, so that the tree builder puts them on no tree
set table_pins {rclk {} wclk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        dict lappend table_pins $pin $iterm
        $iterm disconnect
    }
}
puts "clock: [llength [dict get $table_pins rclk]] tables taken off the trees"

# Find the trunk's corners from the floorplan
set root [$block findBTerm clk_core]
set root_net [$root getNet]
lassign [centre_of [$root getBBox]] root_x root_y
set south_west [[$block findInst u_port2] getBBox]
set south_east [[$block findInst u_port3] getBBox]
set north_west [[$block findInst u_port0] getBBox]
set channel_x [ord::dbu_to_microns [expr {([$south_west xMax] + [$south_east xMin]) / 2}]]
set band_y [ord::dbu_to_microns [expr {([$south_west yMax] + [$north_west yMin]) / 2}]]
lassign [centre_of [[[$block findInst u_port2] findITerm clk_core] getBBox]] west_pin_x
lassign [centre_of [[[$block findInst u_port3] findITerm clk_core] getBBox]] east_pin_x
puts [format "clock: trunk from %.1f %.1f to a split at %.1f %.1f, branches up x %.1f and %.1f to the band at %.1f" \
    $root_x $root_y $channel_x $trunk_margin_y $west_pin_x $east_pin_x $band_y]

# Keep the flops and the partitions' pins aside, then build the trunk from the root pin. It runs in the
# south margin to a split below the channel, then west and east to below each pair of partition clock
# pins, and north on M7 over the southern partition into the band, and a third branch runs north up the
# channel from the split to the band's middle.
set partition_pins {}
foreach port {0 1 2 3} {
    dict set partition_pins $port [[$block findInst u_port$port] findITerm clk_core]
}
set band_sinks {}
foreach iterm [$root_net getITerms] {
    if {[[$iterm getInst] getName] ni {u_port0 u_port1 u_port2 u_port3}} { lappend band_sinks $iterm }
}
foreach iterm [$root_net getITerms] { $iterm disconnect }
set split_net [add_trunk trunk_south $root_net [list $root_x $trunk_margin_y $channel_x $trunk_margin_y]]
set split_net [add_clock_buffer trunk_split $trunk_cell $channel_x $trunk_margin_y $split_net]
set west_net [add_clock_buffer trunk_west $trunk_cell $west_pin_x $trunk_margin_y $split_net]
set east_net [add_clock_buffer trunk_east $trunk_cell $east_pin_x $trunk_margin_y $split_net]
set centre_net [add_clock_buffer trunk_centre $trunk_cell $channel_x $trunk_margin_y $split_net]

# Drive each pair of partition pins from the tops of the side branches, and the whole band from one tap
# at its middle. With a tap for each half (t9), the two halves' trees shared no clock path below the
# trunk's split: the arbiter's and the bridge's paths between the halves paid the derates on about
# 420 ps of clock path on each side, and the routed trees' means stood 20 ps apart at SS (west 514.8,
# east 494.6 ps), so that arb_grant[2] on the west tree into arb_grant[1] on the east one missed by
# 42.7 ps with 88.7 ps of skew. One tree shares its path down to its root between any two band registers.
foreach side {west east} branch_net [list $west_net $east_net] pin_x [list $west_pin_x $east_pin_x] \
        ports {{0 2} {1 3}} {
    set pins_net [add_clock_buffer ${side}_partitions $trunk_cell $pin_x $band_y $branch_net]
    foreach port $ports { [dict get $partition_pins $port] connect $pins_net }
}
set tap_net [add_clock_buffer band_tap $tap_cell $channel_x $band_y $centre_net]
set tap_nets [list $tap_net]
foreach iterm $band_sinks { $iterm connect $tap_net }
puts "clock: [llength $band_sinks] band sinks on one tap at the band's middle"

# Route the trunk on a rule of double width and spacing
set rule_widths {}
set rule_spacings {}
foreach name $trunk_ndr_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend rule_widths $name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend rule_spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
set trunk_nets [list $root_net]
foreach inst [$block getInsts] {
    if {[regexp {^(trunk_|west_partitions|east_partitions)} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "clock: [llength $trunk_nets] trunk nets on the clock_trunk rule"

# Build the band's trees below the taps and a stock tree for the fabric clock
set tap_names {}
foreach net $tap_nets { lappend tap_names [$net getName] }
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [concat $tap_names clk_fabric] -root_buf $tap_cell -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Clock the tables ahead of the band's registers, from a buffer just above each end's clock pins fed
# from the band tap by a chain of trunk buffers along the band, ahead of the tree's levels. The tap
# net and the chain have no rule, since the global router drops the trunk's rule on nets through the
# crowded band (GRT-0273). The fabric clock's table pins hang on the fabric root net for the same reason.
set table_read_pins {}
foreach side {west east} {
    set read_pins {}
    set write_pins {}
    foreach rclk [dict get $table_pins rclk] wclk [dict get $table_pins wclk] {
        lassign [centre_of [[$rclk getInst] getBBox]] x
        if {($x < $channel_x) == ($side eq "west")} {
            lappend read_pins $rclk
            lappend write_pins $wclk
        }
    }
    set pin_xs {}
    set pin_ys {}
    foreach iterm $read_pins {
        lassign [centre_of [$iterm getBBox]] x y
        lappend pin_xs $x
        lappend pin_ys $y
    }
    set end_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
    set end_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys] + 4.0}]
    set chain_net [add_trunk ${side}_table_chain $tap_net [list $channel_x $band_y $end_x $band_y $end_x $end_y]]
    set read_net [add_clock_buffer ${side}_table_read $table_tap_cell $end_x $end_y $chain_net]
    dict set table_read_pins $side {}
    foreach iterm $read_pins { dict lappend table_read_pins $side "[[$iterm getInst] getName]/rclk" }
    foreach iterm $read_pins { $iterm connect $read_net }
    set fabric_root [[$block findBTerm clk_fabric] getNet]
    lassign [centre_of [[$block findBTerm clk_fabric] getBBox]] fabric_x
    if {$side eq "west"} {
        set write_net [add_clock_buffer ${side}_table_write $table_tap_cell $end_x $end_y $fabric_root]
    } else {
        set write_net [add_trunk fabric_east $fabric_root [list $fabric_x $band_y $end_x $band_y $end_x $end_y]]
    }
    foreach iterm $write_pins { $iterm connect $write_net }
}

# Legalize the trunk and the trees
detailed_placement
estimate_parasitics -placement

# Balance the band's registers to the partitions' registers, by delay buffers ahead of the taps or
# ahead of the partition pins, whichever is early. A view written before the partition's own tree
# carries every register's clock pin at its clock input (nanofarads), which no buffer can balance.
set band_pins {}
foreach pin [register_clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ilkn_port"} { lappend band_pins $pin }
}
set port_pins [get_pins u_port*/clk_core]
proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

lassign [partition_clock_pin slow] port_pin_cap latency
puts [format "clock: partition latency %.1f ps at slow, clock pin %.1f fF" $latency $port_pin_cap]
for {set round 0} {$round < 8 && $port_pin_cap < 100} {incr round} {
    set band [mean_of [pin_arrivals $band_pins slow]]
    set ports [expr {[mean_of [pin_arrivals $port_pins slow]] + $latency}]
    set offset [expr {$band - $ports}]
    puts [format "clock: balance round %d, band %.1f ps, partitions %.1f ps, offset %+.1f ps" $round $band $ports $offset]
    if {abs($offset) <= $balance_tolerance} break
    set count [expr {max(1, int(round(abs($offset) / $delay_step)))}]
    foreach target_name [expr {$offset < 0 ? {band_tap} : {west_partitions east_partitions}}] {
        delay_ahead_of [$block findInst $target_name] [regsub {_(tap|partitions)$} $target_name {}]_balance_$round $count
    }
    detailed_placement
    estimate_parasitics -placement
}

# Clock each end's tables table_lead ps ahead of the band's registers, by delay buffers ahead of its
# read buffer. The chain along the band brings them in about 100 ps ahead; the tap of each half did
# so by about 50 ps on t9.
for {set round 0} {$round < 4} {incr round} {
    set band [mean_of [pin_arrivals $band_pins slow]]
    set added 0
    foreach side {west east} {
        set tables [mean_of [pin_arrivals [get_pins [dict get $table_read_pins $side]] slow]]
        set excess [expr {$band - $table_lead - $tables}]
        puts [format "clock: table round %d, %s tables %.1f ps, band %.1f ps, %+.1f ps past the lead" $round $side \
            $tables $band $excess]
        if {$excess < $delay_step / 2.0} continue
        delay_ahead_of [$block findInst ${side}_table_read] ${side}_table_delay_$round \
            [expr {max(1, int(round($excess / $delay_step)))}]
        incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# Tie the new buffers' supply pins now: global_connect passes over cells that are kept from repair
global_connect

# Keep repair off the trunk and the table taps
foreach inst [$block getInsts] {
    if {[regexp {^(trunk_|west_|east_|band_|fabric_east_)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# Report the tree before repair
report_arrivals "band registers" $band_pins $corners
report_arrivals "partition pins" $port_pins $corners
report_arrivals "table read pins" [get_pins -hierarchical */rclk] $corners
report_arrivals "port registers" [port_register_pins] $corners $band_pins

# Count the port budgets from the built tree, then repair setup and hold at both corners
read_mode_sdc_after_tree $level func
estimate_parasitics -placement
repair_design
allow_slvt 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    >> $build/4_cts_paths.rpt
report_corners $build/4_cts.rpt $corners
write_db $build/4_cts.odb
