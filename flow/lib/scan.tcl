# Scan insertion by odb

# Plain flop to its scan twin. SDFH has only QN, like the flops that synthesis maps, so chains invert.
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Net of a port, created when the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Swap every plain flop for its scan twin, with SE on the scan enable
proc scan_swap_flops {enable_port} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $block $enable_port]
    set swapped 0
    set skipped {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master_name]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
                lappend skipped "[$inst getName] ($master_name)"
            }
            continue
        }
        set twin [$db findMaster [dict get $scan_twins $master_name]]

        # Record the connections, then rebuild the instance under its own name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable_net
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        incr swapped
    }
    puts "scan: swapped $swapped flops to scan flops"
    foreach item $skipped {
        puts "scan: left out of the chains: $item"
    }
    return $swapped
}

# Port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set next ""
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set next $term }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Order cells along strips of the given height, alternating direction
proc serpentine {cells strip_height} {
    set keyed {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set strip [expr {int($y / $strip_height)}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $key $cell]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Hand the port's net to the chain, removing the constant that the RTL left on it
proc take_output_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach term [$old getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
        }
        if {$loads > 0} { break }
        odb::dbNet_destroy $old
        set old "NULL"
        if {$driver ne "" && [llength [$driver getITerms]] <= 4} {
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} { set old [$term getNet] }
            }
            odb::dbInst_destroy $driver
        }
    }
}

# Stitch the scan flops of one clock into chains by location.
# Chains are cut into equal lengths, and a chain never ends on a synchronizer's first stage.
proc scan_stitch {clock_port chain_ports first_stage_pattern strip_height} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_root [$inst findITerm CLK]] ne $clock_port} continue
        lappend flops $inst
    }
    set count [llength $flops]
    set chains [llength $chain_ports]
    if {$count < $chains} { error "scan: $count flops on $clock_port for $chains chains" }

    # Cut the flops into slices across the width, one per chain
    set by_x {}
    foreach flop $flops {
        lappend by_x [list [lindex [$flop getLocation] 0] [$flop getName] $flop]
    }
    set by_x [lsort -integer -index 0 [lsort -index 1 $by_x]]
    set start 0
    set index 0
    foreach {scan_in scan_out} [concat {*}$chain_ports] {
        set end [expr {($index + 1) * $count / $chains}]
        set slice {}
        foreach item [lrange $by_x $start [expr {$end - 1}]] {
            lappend slice [lindex $item 2]
        }
        set chain [serpentine $slice $strip_height]

        # Move a synchronizer's first stage away from the end of the chain
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [string match $first_stage_pattern [[lindex $chain $last] getName]]} {
            incr last -1
        }
        if {$last != [llength $chain] - 1} {
            set tail [lindex $chain $last]
            set chain [concat [lreplace $chain $last $last] [list $tail]]
        }

        # Connect SI to the previous QN, the first to scan_in and the last to scan_out
        set previous [port_net $block $scan_in]
        foreach flop $chain {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
                [$flop findITerm QN] connect $previous
            }
        }
        take_output_port $block $scan_out $previous
        puts "scan: chain $scan_in -> $scan_out on $clock_port, [llength $chain] flops"
        set start $end
        incr index
    }
    return $count
}
