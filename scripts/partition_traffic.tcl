# Partition traffic and density tables, read from a placed or routed database
#
#   make partition-traffic [TRAFFIC_DB=build/ilkn_port/5_1_grt.odb]
#
# Prints three tables that the floorplan's run records quote:
#   1. nets whose pins span each vertical cut line, by net name group (bus indices, digits and the
#      synthesizer's anonymous names folded together);
#   2. long nets, whose pins reach 15 um or more past a cut on both sides, by driver and load type;
#   3. cell utilization (standard cells over row area) and hold buffers, per 20 x 10 um bin.
# It stops on a database without rows or nets, so that an empty table is never read as a result.

set db $::env(TRAFFIC_DB)
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL"} { error "partition-traffic: $db has no design" }
set cuts {50 75 100 125 150}
set reach 15.0
set bin_x 20.0
set bin_y 10.0

if {[llength [$block getRows]] == 0 || [llength [$block getNets]] == 0} {
    error "partition-traffic: $db has no rows or no nets"
}

proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        set pin [[$iterm getMTerm] getName]
        regsub {\[.*} $pin "" pin
        return "macro.$pin"
    }
    set name [$master getName]
    regsub {_ASAP7.*} $name "" name
    regsub {x[0-9p]+f?$} $name "" name
    return $name
}

proc name_group {net} {
    set name [$net getName]
    regsub -all {\\?\[[0-9]+\\?\]} $name "" name
    if {[regexp {^(net|_)[0-9]+} $name]} { return "(anonymous)" }
    if {[string match clknet* $name]} { return "(clock)" }
    regsub -all {[0-9]+} $name "#" name
    return $name
}

array set span {}
array set long {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set driver port
    set loads {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        if {[$iterm isOutputSignal]} { set driver [pin_kind $iterm] } else { lappend loads [pin_kind $iterm] }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        }
        lappend loads port
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set group [name_group $net]
    set loads [lsort -unique $loads]
    if {[llength $loads] > 2} { set loads "[lrange $loads 0 1] +" }
    set kind "$driver -> $loads"
    foreach cut $cuts {
        if {$low < $cut && $high > $cut} {
            incr span($group,$cut)
            incr span(TOTAL,$cut)
        }
        if {$low < $cut - $reach && $high > $cut + $reach} {
            if {[$net getSigType] eq "CLOCK"} { set kind "(clock)" }
            incr long($kind,$cut)
            incr long(TOTAL,$cut)
        }
    }
}

proc print_table {title var cuts limit} {
    upvar $var table
    puts "\n$title"
    puts [format "%-60s %s" "" [join [lmap c $cuts {format "%6s" "x=$c"}] ""]]
    set rows {}
    foreach key [array names table] {
        lappend names [lindex [split $key ,] 0]
    }
    foreach name [lsort -unique $names] {
        set sum 0
        set cells {}
        foreach cut $cuts {
            set value [expr {[info exists table($name,$cut)] ? $table($name,$cut) : 0}]
            incr sum $value
            lappend cells [format "%6d" $value]
        }
        lappend rows [list $sum [format "%-60s %s" $name [join $cells ""]]]
    }
    foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 $limit] { puts [lindex $row 1] }
}
print_table "Nets spanning each cut, by name group" span $cuts 12
print_table "Nets reaching ${reach} um past each cut on both sides, by driver -> loads" long $cuts 16

# Utilization and hold buffers per bin
set dbu [$block getDbUnitsPerMicron]
array set cell_area {}
array set row_area {}
array set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
    set box [$inst getBBox]
    set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin_x)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin_y)}]"
    set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set cell_area($key) [expr {$cell_area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match hold* [$inst getName]]} { incr holds($key) }
}
set columns 0
set lines 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [expr {double([[$row getSite] getWidth]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set j [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin_y)}]
    for {set x [expr {double([$box xMin]) / $dbu}]} {$x < double([$box xMax]) / $dbu} {set x [expr {$x + $site}]} {
        set i [expr {int(($x + $site / 2) / $bin_x)}]
        set key "$i,$j"
        set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
        set row_area($key) [expr {$row_area($key) + $site * $height}]
        if {$i + 1 > $columns} { set columns [expr {$i + 1}] }
        if {$j + 1 > $lines} { set lines [expr {$j + 1}] }
    }
}
puts "\nCell utilization (%) per ${bin_x} x ${bin_y} um bin of row area, north at top (- : under 5 um2 of rows)"
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
    set line [format "y=%-4.0f" [expr {$j * $bin_y}]]
    for {set i 0} {$i < $columns} {incr i} {
        set key "$i,$j"
        if {[info exists row_area($key)] && $row_area($key) >= 5} {
            append line [format " %4.0f" [expr {100.0 * ([info exists cell_area($key)] ? $cell_area($key) : 0) / $row_area($key)}]]
        } else {
            append line "    -"
        }
    }
    puts $line
}
puts "\nHold buffers per bin"
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
    set line [format "y=%-4.0f" [expr {$j * $bin_y}]]
    for {set i 0} {$i < $columns} {incr i} {
        append line [format " %4d" [expr {[info exists holds($i,$j)] ? $holds($i,$j) : 0}]]
    }
    puts $line
}
puts [format "\nx bins start at 0, %.0f, %.0f ... um" $bin_x [expr {2 * $bin_x}]]
