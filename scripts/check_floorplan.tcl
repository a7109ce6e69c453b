# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set ::env(FLOW_BUILD) [file dirname $database]
if {![info exists ::env(FLOW_PORT)]} { set ::env(FLOW_PORT) [file dirname $database]/../ilkn_port }
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 1 }
source flow/$level/setup.tcl
puts "check: $level in $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check ok: $message"
    } else {
        puts "check FAILED: $message"
        incr failures
    }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc centre_x {box} { return [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
proc centre_y {box} { return [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
proc routing_level {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Read the locked routing limits
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {top_layer *= *"(M\d)"} $limits -> limit_layer]
    || ![regexp {top_supply_layer *= *"(M\d)"} $limits -> limit_supply_layer]} {
    error "check: no routing limits in signoff/$level.limits.toml"
}

# Check the routing layers of the flow and of every pin and supply wire
check {$max_layer eq $limit_layer} "flow routes signals up to $max_layer, the limit is $limit_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply_layer : $limit_layer}]
            if {[routing_level $layer] > [routing_level $limit]} { lappend high_pins "[$bterm getName] on $layer" }
        }
    }
}
check {[llength $high_pins] == 0} "no pin above its layer limit [lrange $high_pins 0 4]"
set high_wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [routing_level $limit_supply_layer]} {
                lappend high_wires "[$net getName] on [$layer getName]"
            }
        }
    }
}
check {[llength $high_wires] == 0} "no supply wire above $limit_supply_layer [lrange [lsort -unique $high_wires] 0 4]"

# Check that no macro is turned 90 degrees
foreach inst $macros {
    check {[$inst getOrient] in {R0 MX MY R180}} "[$inst getName] stands upright ([$inst getOrient])"
}

# Check the keep-outs: no row within the halo of a macro, and a soft blockage along each kit macro's pin edge
set halo_dbu [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu + 1}]
    set x1 [expr {[$box xMax] + $halo_dbu - 1}]
    set y0 [expr {[$box yMin] - $halo_dbu + 1}]
    set y1 [expr {[$box yMax] + $halo_dbu - 1}]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr intruders
        }
    }
    check {$intruders == 0} "[$inst getName] has a row-free halo of $macro_halo um"
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set pin_edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
    set channel 0
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage isSoft] && ([$blockage_box xMin] == $pin_edge || [$blockage_box xMax] == $pin_edge)
            && [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
            set channel [um [expr {[$blockage_box xMax] - [$blockage_box xMin]}]]
        }
    }
    check {$channel >= $macro_halo} "[$inst getName] keeps a $channel um channel on its pin edge"
}

# Pin edge of a port: north, south, east or west
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# Scan inputs that a net reaches, directly or through repair buffers
proc scan_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$name eq "SI"} {
            lappend loads $iterm
        } elseif {$depth < 8 && [regexp {^(BUF|HB)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

# Whether a net reaches a port, directly or through repair buffers
proc reaches_port {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    if {$depth >= 8} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Whether a net reaches an instance pin, directly or through repair buffers
proc reaches_iterm {net target {depth 0}} {
    foreach iterm [$net getITerms] {
        if {$iterm eq $target} { return 1 }
    }
    if {$depth >= 8} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_iterm [$output getNet] $target [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Check each chain from scan_in to scan_out: its flops, their clock, and its last flop
proc trace_chain {chain expected_clock} {
    global block synchronizer_pattern chain_lengths
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set seen {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set flop [[lindex $loads 0] getInst]
        if {[dict exists $seen [$flop getName]]} break
        dict set seen [$flop getName] 1
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set ends_on_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    check {[llength $flops] > 0 && $ends_on_port} "chain $chain runs from scan_in\[$chain\] through [llength $flops] flops to scan_out\[$chain\]"
    dict set chain_lengths $chain [llength $flops]
    if {![llength $flops]} return
    set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
    check {$clocks eq $expected_clock} "chain $chain stays on $expected_clock ($clocks)"
    set last [[lindex $flops end] getName]
    check {![string match $synchronizer_pattern $last]} "chain $chain ends on $last, no synchronizer's first stage"
}

# Check that chains of one clock are balanced
proc check_balance {chains} {
    global chain_lengths
    set lengths [lmap chain $chains {dict get $chain_lengths $chain}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 1} "chains $chains are balanced ($lengths)"
}

set synchronizer_pattern {*first_stage*}
set chain_lengths {}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQN* $master]} { lappend plain_flops [$inst getName] }
}
check {[llength $plain_flops] == 0} "every plain flop is a scan flop ([lrange $plain_flops 0 4])"

if {$level eq "ilkn_port"} {

    # Check the starting utilization from the synthesized areas
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cell_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block flow_cell_area]]
    set macro_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block flow_macro_area]]
    set starting [expr {($cell_area + $macro_area) / $core_area}]
    check {$utilization == 0.54} "flow sizes the partition for 54% utilization"
    check {$starting >= 0.525 && $starting <= 0.54} [format "starting utilization %.1f%% of a %.0f um2 core" [expr {100 * $starting}] $core_area]
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts [format "check: placed utilization %.1f%%" [expr {100 * $placed / $core_area}]]

    # Check that the partition's supply pins are its top supply layer's straps
    foreach net {VDD VSS} {
        set layers {}
        set bterm [$block findBTerm $net]
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        check {[lsort -unique $layers] eq $limit_supply_layer} "$net pins on $limit_supply_layer ([lsort -unique $layers])"
    }

    # Check the macro row: one row along the north edge, in pairs by slice west to east, bank 0's
    # macro west of bank 1's in each pair and mirrored, so that the pair's pin edges face each other
    check {[llength $macros] == 8} "eight macros ([llength $macros])"
    set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
    check {[llength $rows] == 1} "macros stand in one row"
    set by_x [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $macros]
    set index 0
    foreach inst $by_x {
        regexp {u_bank([01])_\D*(\d)} [$inst getName] -> bank slice
        set expected [expr {2 * $slice + $bank}]
        check {$index == $expected} "[$inst getName] is macro $expected from the west (slice $slice, bank $bank): found $index"
        set orientation [$inst getOrient]
        set wanted [expr {$bank == 0 ? "MY" : "R0"}]
        check {$orientation eq $wanted} "[$inst getName] stands $wanted, its pin edge facing its pair ($orientation)"
        incr index
    }

    # Check the pin sides: Interlaken north, the rest grouped at the middle of the south edge round the clock
    set south_pins {}
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $bterm]
        if {[regexp {^(rx_|tx_|cal_rx_|cal_tx_)} $name]} {
            if {$side ne "north"} { lappend misplaced "$name $side" }
        } else {
            if {$side ne "south"} { lappend misplaced "$name $side" }
            lappend south_pins [centre_x [$bterm getBBox]]
        }
    }
    check {[llength $misplaced] == 0} "Interlaken pins north and inner-edge pins south [lrange $misplaced 0 4]"
    set group_middle [expr {([tcl::mathfunc::min {*}$south_pins] + [tcl::mathfunc::max {*}$south_pins]) / 2}]
    check {abs($group_middle - $die_width / 2) < 1.0} [format "inner-edge group centred at %.2f um of %.2f" $group_middle [expr {$die_width / 2}]]
    set clock_x [centre_x [[$block findBTerm clk_core] getBBox]]
    check {abs($clock_x - $group_middle) < 0.2} [format "clk_core at %.2f um, the group's centre" $clock_x]

    # Check the four chains
    foreach chain {0 1 2 3} { trace_chain $chain clk_core }
    check_balance {0 1 2 3}
    set chained [tcl::mathop::+ {*}[dict values $chain_lengths]]
    check {$chained == $scan_flops} "all $scan_flops scan flops are on a chain ($chained)"

} else {

    # Check the outline: 2:1 with the partitions in a 2x2 array round a 60 um band
    check {abs($die_width / $die_height - 2.0) < 0.02} [format "die %.2f x %.2f um is 2:1" $die_width $die_height]
    set expected {u_port0 {north west R0} u_port1 {north east R0} u_port2 {south west MX} u_port3 {south east MX}}
    set boxes {}
    dict for {name place} $expected {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        dict set boxes $name $box
        lassign $place row column orientation
        set in_row [expr {$row eq "north" ? [centre_y $box] > $die_height / 2 : [centre_y $box] < $die_height / 2}]
        set in_column [expr {$column eq "west" ? [centre_x $box] < $die_width / 2 : [centre_x $box] > $die_width / 2}]
        check {$in_row && $in_column && [$inst getOrient] eq $orientation} "$name $row$column in $orientation ([$inst getOrient])"
    }
    set channel_west [um [expr {[[dict get $boxes u_port1] xMin] - [[dict get $boxes u_port0] xMax]}]]
    set channel_east [um [expr {[[dict get $boxes u_port3] xMin] - [[dict get $boxes u_port2] xMax]}]]
    check {$channel_west <= 10.0 && $channel_east <= 10.0} "channels between partitions $channel_west and $channel_east um"
    set band_bottom [um [[dict get $boxes u_port2] yMax]]
    set band_top [um [[dict get $boxes u_port0] yMin]]
    check {abs($band_top - $band_bottom - $band_height) < 0.3} [format "band %.2f um tall" [expr {$band_top - $band_bottom}]]

    # Check the tables: in the band at its ends, west of port 0's and 2's pin groups, east of port 1's and 3's
    set group_edges {}
    foreach name {u_port0 u_port1 u_port2 u_port3} {
        set xs {}
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [regexp {^(rx_|tx_|cal_rx_|cal_tx_)} [$mterm getName]]} continue
            if {[$iterm getNet] eq "NULL"} continue
            lappend xs [centre_x [$iterm getBBox]]
        }
        dict set group_edges $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set tables 0
    foreach inst $macros {
        if {![regexp {u_fc_table(\d)} [$inst getName] -> table]} continue
        incr tables
        set box [$inst getBBox]
        set port [expr {$table / 2}]
        set in_band [expr {[um [$box yMin]] >= $band_bottom && [um [$box yMax]] <= $band_top}]
        if {$port % 2 == 0} {
            set limit [tcl::mathfunc::min [lindex [dict get $group_edges u_port0] 0] [lindex [dict get $group_edges u_port2] 0]]
            set outside [expr {[um [$box xMax]] < $limit}]
        } else {
            set limit [tcl::mathfunc::max [lindex [dict get $group_edges u_port1] 1] [lindex [dict get $group_edges u_port3] 1]]
            set outside [expr {[um [$box xMin]] > $limit}]
        }
        check {$in_band && $outside} [format "%s in the band outside the pin groups (pin group edge %.1f um)" [$inst getName] $limit]
    }
    check {$tables == 8} "eight tables ($tables)"

    # Check the pin sides: each port on its partition's outer edge, the rest west, clk_core at the southwest corner
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $bterm]
        set x [centre_x [$bterm getBBox]]
        if {[regexp {^p([0-3])_} $name -> port]} {
            set box [dict get $boxes u_port$port]
            set expected_side [expr {$port < 2 ? "north" : "south"}]
            if {$side ne $expected_side || $x < [um [$box xMin]] || $x > [um [$box xMax]]} { lappend misplaced "$name $side" }
        } elseif {$name eq "clk_core"} {
            set box [$bterm getBBox]
            check {[um [$box xMin]] + [um [$box yMin]] < 10.0} "clk_core at the southwest corner"
        } elseif {$side ne "west"} {
            lappend misplaced "$name $side"
        }
    }
    check {[llength $misplaced] == 0} "port pins on their partitions' outer edges, the rest west [lrange $misplaced 0 4]"

    # Check the partitions' chains pass through, and the band's chains
    foreach port {0 1 2 3} {
        foreach chain {0 1 2 3} {
            set top_chain [expr {4 * $port + $chain}]
            set in_net [[$block findBTerm "scan_in\[$top_chain\]"] getNet]
            set inst [$block findInst u_port$port]
            set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            set reaches [expr {[reaches_iterm $in_net [$inst findITerm "scan_in\[$chain\]"]]
                && $out_net ne "NULL" && [reaches_port $out_net "scan_out\[$top_chain\]"]}]
            check {$reaches} "chain $top_chain runs through u_port$port chain $chain"
        }
    }
    foreach chain {16 17 18} { trace_chain $chain clk_core }
    trace_chain 19 clk_fabric
    check_balance {16 17 18}
    set chained [tcl::mathop::+ {*}[dict values $chain_lengths]]
    check {$chained == $scan_flops} "all $scan_flops scan flops of the band are on a chain ($chained)"
}

if {$failures} {
    puts "FAIL: $failures floorplan and scan checks of $level failed"
    exit 1
}
puts "PASS: floorplan and scan checks of $level"
