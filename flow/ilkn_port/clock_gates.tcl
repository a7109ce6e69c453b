# Partition clock gates on the register tree
#
# The tree builder puts clock gates on a tree of their own beside the registers' tree and balances the
# two by estimate. Here the 64 remap entries' gates, nine registers each, came out 36 ps ahead of the
# other registers at placement and about 130 ps ahead once routed, since their short tree did not
# slow down with the long one. These procedures take the gates off the clock net before the tree is
# built, and then hang each gate on the registers' tree at a tap where its own registers arrive on
# the registers' mean, so that both slow down together.

# Disconnect the clock gates' clock pins from a clock port's net and return them. Each gate drives its
# nine registers with no buffer below it, so it takes the gate_cell size: with ICGx1 the gates' own
# delay left a few of them 50 ps late even on the earliest tap within reach.
proc take_gate_clock_pins {clock_port gate_cell} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock_port] getNet]
    set master [[ord::get_db] findMaster $gate_cell]
    set taken {}
    foreach iterm [$net getITerms] {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        lappend taken $iterm
    }
    foreach iterm $taken {
        $iterm disconnect
        [$iterm getInst] swapMaster $master
    }
    puts "clock: took [llength $taken] clock gate pins off [$net getName], as $gate_cell"
    return $taken
}

# Clock pins of the registers behind one gate
proc gate_register_pins {gate_iterm} {
    set pins {}
    foreach out [[$gate_iterm getInst] getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend pins [sta::find_pin [$iterm getName]]
        }
    }
    return $pins
}

# Connect each gate to a tap of the free tree within tap_reach um, where the gate's registers land on
# the mean of the free registers at the given corner. Later rounds take the gate's own delay that the
# round before measured.
proc hang_gate_clocks {gate_iterms tap_reach corner {clock_port clk_core}} {
    set target [mean_of [pin_arrivals [register_clock_pins] $corner $clock_port]]
    puts [format "clock: gate target %.1f ps at %s" $target $corner]

    # Arrival and place of every free tap
    set candidates {}
    foreach iterm [free_clock_taps $clock_port] {
        set arrival [pin_arrivals [list [sta::find_pin [$iterm getName]]] $corner $clock_port]
        if {![llength $arrival]} continue
        lappend candidates [list $iterm [lindex $arrival 0] {*}[iterm_centre $iterm]]
    }
    puts "clock: [llength $candidates] taps on the free tree"

    set reach [ord::microns_to_dbu $tap_reach]
    set delays {}
    foreach gate $gate_iterms { dict set delays [$gate getName] 30.0 }
    for {set round 1} {$round <= 3} {incr round} {
        foreach gate $gate_iterms {
            lassign [iterm_centre $gate] x y
            set want [expr {$target - [dict get $delays [$gate getName]]}]
            set best ""
            foreach candidate $candidates {
                lassign $candidate iterm arrival tap_x tap_y
                set manhattan [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$manhattan > $reach} continue
                set score [expr {abs($arrival - $want) + 0.3 * [ord::dbu_to_microns $manhattan]}]
                if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $iterm] }
            }
            if {$best eq ""} { error "clock: no tap within $tap_reach um of [$gate getName]" }
            if {[$gate getNet] ne "NULL"} { $gate disconnect }
            $gate connect [[lindex $best 1] getNet]
        }
        estimate_parasitics -placement
        set errors {}
        foreach gate $gate_iterms {
            set own [mean_of [pin_arrivals [gate_register_pins $gate] $corner $clock_port]]
            set at_gate [lindex [pin_arrivals [list [sta::find_pin [$gate getName]]] $corner $clock_port] 0]
            dict set delays [$gate getName] [expr {$own - $at_gate}]
            lappend errors [expr {$own - $target}]
        }
        set worst [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
        puts [format "clock: round %d gates' registers from %+.1f to %+.1f ps of the target" $round \
            [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
        if {$worst < 8.0} break
    }
}

# Move the input of each leaf buffer whose port registers arrive more than excess ps after the
# mean of the mean_pins (all registers when empty) to an earlier net of the tree within tap_reach um,
# so that its latest port register lands on the mean plus half the excess. A tap's arrival is taken
# at its own pin plus wire_ps ps for each um from there to the leaf. Only nets that arrive before the
# leaf's own input are taken, which keeps the leaf out of its own subtree. The refresh script brings
# the parasitics up to date once the leaves are moved.
proc hang_late_port_leaves {port_pins excess tap_reach corner {clock_port clk_core} {mean_pins {}}
        {refresh {estimate_parasitics -placement}} {wire_ps 0.0}} {
    if {![llength $mean_pins]} { set mean_pins [register_clock_pins] }
    set target [mean_of [pin_arrivals $mean_pins $corner $clock_port]]
    set block [ord::get_db_block]

    # Latest port register behind each leaf buffer
    set latest {}
    foreach pin $port_pins {
        set arrival [pin_arrivals [list $pin] $corner $clock_port]
        if {![llength $arrival]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set name [$driver getName]
        if {![dict exists $latest $name] || [dict get $latest $name] < [lindex $arrival 0]} {
            dict set latest $name [lindex $arrival 0]
        }
    }

    # Arrival and place of every net of the tree, at the input pins that it feeds
    set taps {}
    foreach iterm [free_clock_taps $clock_port] {
        set net [$iterm getNet]
        if {[dict exists $taps [$net getName]]} continue
        set arrival [pin_arrivals [list [sta::find_pin [$iterm getName]]] $corner $clock_port]
        if {![llength $arrival]} continue
        dict set taps [$net getName] [list $net [lindex $arrival 0] {*}[iterm_centre $iterm]]
    }

    set reach [ord::microns_to_dbu $tap_reach]
    set moved 0
    dict for {name arrival} $latest {
        if {$arrival <= $target + $excess} continue
        set leaf [$block findInst $name]
        set input ""
        foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        set now [lindex [pin_arrivals [list [sta::find_pin [$input getName]]] $corner $clock_port] 0]
        set want [expr {$now - ($arrival - $target - $excess / 2.0)}]
        lassign [iterm_centre $input] x y
        set best ""
        dict for {net_name tap} $taps {
            lassign $tap net tap_arrival tap_x tap_y
            if {$tap_arrival >= $now - 2.0} continue
            set manhattan [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$manhattan > $reach} continue
            set distance [ord::dbu_to_microns $manhattan]
            set expected [expr {$tap_arrival + $wire_ps * $distance}]
            set score [expr {abs($expected - $want) + 0.3 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $tap_arrival] }
        }
        if {$best eq ""} continue
        $input disconnect
        $input connect [lindex $best 1]
        incr moved
        puts [format "clock: leaf %s from %.1f to %.1f ps at its input, latest port register %+.1f ps" \
            $name $now [lindex $best 2] [expr {$arrival - $target}]]
    }
    uplevel #0 $refresh
    puts "clock: moved $moved leaf buffers of late port registers"
}

# Slow down the clock of each macro that arrives more than tolerance ps ahead of lead ps before the
# registers' mean at the given corner, by one buffer of buffer_cell between its clock pins and their
# driver, beside the driver. At the tree stage the macros are hung by the placement estimate with the
# clock wires on M5; by global route, p12's macros stood 58 to 108 ps ahead at SS instead of 70, and
# sign-off read slice 2's macros about 118 ps ahead of the registers, on the worst setup path into
# their read addresses. Moving a macro's buffer to a later tap does not serve: the buffers hang on
# the tree's first nets along the north edge, and the nearest later taps arrive 15 to 40 ps too late
# once a stub to them is counted. One buffer, not a measured number of them: after a second global
# route in one session, its estimate put every register 8 ps earlier and the port registers' latest
# 23 ps earlier than the next stage's global route found.
proc pad_early_macro_clocks {lead tolerance corner buffer_cell {clock_port clk_core}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set target [expr {[mean_of [pin_arrivals [register_clock_pins] $corner $clock_port]] - $lead}]
    set count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set name [$macro getName]
        set pins {}
        set net ""
        foreach iterm [$macro getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] ne "CLOCK"} continue
            lappend pins $iterm
            set net $pin_net
        }
        if {$net eq ""} { error "clock: $name has no clock net" }
        set arrival [mean_of [pin_arrivals [lmap iterm $pins { sta::find_pin [$iterm getName] }] $corner $clock_port]]
        set miss [expr {$arrival - $target}]
        if {$miss >= -$tolerance} {
            puts [format "clock: %s at %.1f ps, %+.1f from %.1f, kept" $name $arrival $miss $target]
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "clock: $name has no clock driver" }
        lassign [$driver getLocation] x y
        incr count
        set buffer [odb::dbInst_create $block $master clock_macro_pad_$name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block clock_macro_pad_net_$name]
        $pad_net setSigType CLOCK
        foreach iterm $pins { $iterm disconnect; $iterm connect $pad_net }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pad_net
        puts [format "clock: %s at %.1f ps, %+.1f from %.1f, one %s put before it" $name $arrival $miss $target $buffer_cell]
    }
    global_connect
    puts "clock: put $count buffers before early macros"
}
