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

# Keep logic out from under the lower corner of a macro's pin edge with a placement blockage, from
# inside beneath the macro to past its pin channel, over the depth um of whole rows below the rows
# that the macro's halo cuts. Every partition routed so far gathered its global route overflow and
# its router markers at those corners (p9 to p12), where the lowest read-data pins leave the macro,
# the nets between the channels pass under the macro row and the first rows below the halo are
# filled with cells whose pins take the same tracks. The rows that the halo cuts are left out: their
# end caps stand there, and the placer's row check fails on a cap inside a blockage.
proc keep_pin_corner {inst channel_width inside outside depth halo} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {R0 MX}} {
        set x0 [expr {[$box xMin] - [ord::microns_to_dbu [expr {$channel_width + $outside}]]}]
        set x1 [expr {[$box xMin] + [ord::microns_to_dbu $inside]}]
    } elseif {$orient in {MY R180}} {
        set x0 [expr {[$box xMax] - [ord::microns_to_dbu $inside]}]
        set x1 [expr {[$box xMax] + [ord::microns_to_dbu [expr {$channel_width + $outside}]]}]
    } else {
        error "keep_pin_corner: [$inst getName] is turned $orient"
    }
    set row [lindex [$block getRows] 0]
    set origin [lindex [$row getOrigin] 1]
    set pitch [[$row getSite] getHeight]
    set below_halo [expr {[$box yMin] - [ord::microns_to_dbu $halo] - $origin}]
    set y1 [expr {$origin + ($below_halo / $pitch) * $pitch}]
    set y0 [expr {$y1 - [ord::microns_to_dbu $depth]}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "floorplan: corner blockage %.3f %.3f %.3f %.3f" [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
