# Pin placement helpers

# Port bits matching the patterns, in the order of the patterns and then by name
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} { lappend found $name }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Place ports in order at even spacing along one edge of the die, from one coordinate to another
proc spread_pins {ports edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $ports]
    if {$count == 0} { error "spread_pins: no ports for the $edge edge" }
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set position [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    foreach port $ports {
        switch $edge {
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
            south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
        }
        set size [expr {$edge in {north south} ? [list $width [expr {10 * $width}]] : [list [expr {10 * $width}] $width]}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Keep a macro's pin edge clear of logic with a soft blockage, which repair buffers may still use.
# The kit's macros have every pin on the west edge in R0.
proc keep_pin_channel {inst channel_width} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {R0 MX}} {
        set x0 [expr {[$box xMin] - [ord::microns_to_dbu $channel_width]}]
        set x1 [$box xMin]
    } elseif {$orient in {MY R180}} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + [ord::microns_to_dbu $channel_width]}]
    } else {
        error "keep_pin_channel: [$inst getName] is turned $orient"
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}
