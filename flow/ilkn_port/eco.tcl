# Partition timing repair on the routed database

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/lib/droute.tcl
source flow/ilkn_port/clock_gates.tcl

# Extract the routed wires with the platform's rules in a session of its own, and read them for
# every corner. Extracting in this session dropped the router's patches, and the ECO's route then
# reported 2.4 million markers in its first round on p9.
proc extract_for_corners {db spef_file corners} {
    set ::env(FLOW_EXTRACT_DB) $db
    set ::env(FLOW_EXTRACT_SPEF) $spef_file
    exec openroad -no_init -threads $::env(THREADS) -exit flow/ilkn_port/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef_file]} { error "eco: the extraction wrote no $spef_file" }
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
}

# Master and place of every instance, to find what a repair changed
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Pins, cells and places of a net's instance terminals, to find the nets that repair changed
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    return [lsort $terms]
}

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

# Remove the wires of every signal net whose pins, cells or places changed since the signatures
# were taken: a net that repair split, a net on a new or resized cell, and a net on a cell that
# legalisation moved
proc unroute_changed_nets {signatures} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    puts "eco: unrouted $count nets"
    return $count
}

# Pass the input database on unrepaired, with its marker count and report, for a later pass
proc pass_on {eco_in eco_out} {
    write_db $eco_out.odb
    file copy -force $eco_in.rpt $eco_out.rpt
    file delete -force ${eco_out}_drc.rpt
    if {[file exists ${eco_in}_drc.rpt]} { file copy -force ${eco_in}_drc.rpt ${eco_out}_drc.rpt }
}

# FLOW_ECO_IN names the stage whose routed database is repaired (its .odb, its .rpt with the marker
# count and its _drc.rpt), FLOW_ECO_OUT the stage written. The first pass repairs the route stage's
# database; the second repairs the first pass's, timed on its own extraction.
set eco_in $build/$::env(FLOW_ECO_IN)
set eco_out $build/$::env(FLOW_ECO_OUT)
read_db $eco_in.odb

# PORT_ECO=off passes the routed database on unrepaired and says so. On p9 the repair's route
# reported 2.4 million markers in its first round (open), and the routed database went on without it.
if {$::env(FLOW_ECO) eq "off"} {
    puts "eco: not run, switched off (PORT_ECO=off)"
    pass_on $eco_in $eco_out
    exit
}

if {$::env(FLOW_ECO_ROUTE) ni {all changed}} {
    error "eco: FLOW_ECO_ROUTE is '$::env(FLOW_ECO_ROUTE)', not all or changed"
}

# Repair needs a routed database whose nets all connect, so the nets that router markers name are
# routed again with the repaired ones. Above this many markers the stage passes the routed database
# on unrepaired and says so in its log.
set eco_max_markers 3000
set handle [open $eco_in.rpt]
regexp -line {^drc_markers (\d+)} [read $handle] -> routed_markers
close $handle
if {$routed_markers > $eco_max_markers} {
    puts "eco: not run, the routed database has $routed_markers router markers (at most $eco_max_markers for repair)"
    pass_on $eco_in $eco_out
    exit
}

read_corner_libs {slow fast}
set_kit_rc
set_kit_dont_use
read_mode_sdc_after_tree $level func

# Time on extracted wires
file delete -force ${eco_out}_before.spef
extract_for_corners $eco_in.odb ${eco_out}_before.spef {slow fast}
report_corners ${eco_out}_before.rpt {slow fast}

# Pull the leaves of the latest port registers forward once more, on the extracted clock wires that
# sign-off reads. The global route's estimate, on which the flow set them, read p16's latest port
# register at +45.7 ps (and p12's at +43.2 ps, which sign-off read as +47.8 ps against 44.4). A leaf
# whose latest port register is more than eco_port_excess ps after the port registers' mean goes to
# an earlier net of the tree within 15 um, counting 1.5 ps for each um of its new stub. The nets that
# change lose their wires here, and are routed again with the repaired ones. This session times the
# new stub without its wire until the next extraction: with a reach of 40 um, one leaf of p12 took a
# tap 33 um away, and its registers read 50.9 ps before the mean here.
set eco_port_excess 36.0
set port_pins [port_register_pins]
report_arrivals ports $port_pins {slow fast}
set clock_signatures [net_signatures]
hang_late_port_leaves $port_pins $eco_port_excess 15 slow clk_core $port_pins {} 1.5
unroute_changed_nets $clock_signatures

# Repair slew and load on the extracted wires first (the routed write-data nets into the macros ran
# past the slew limit that the placement estimate had met), then hold, then setup, keeping every
# existing buffer so that no routed net merges
set snapshot [placement_snapshot]
set signatures [net_signatures]

# Take the wires off every net that a router marker names. The incremental global route builds each
# net from its wires, and a net left open by a marker stops the repair (RSZ-0074).
set marked {}
set handle [open ${eco_in}_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    dict set marked $name 1
}
close $handle
set block [ord::get_db_block]
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: took the wires off [dict size $marked] nets named by router markers"

# Route the changed nets on the partition's layers and with the capacity reserves of its global
# route stage, as the top's ECO does
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
allow_slvt 0
repair_design
repair_timing -hold -hold_margin 5 -setup_margin 0 -skip_buffer_removal -max_buffer_percent 5
allow_slvt 1

# Repair setup, and read the extraction again after each repair. The repair times the nets that it
# changes without wires (EST-0027), so its own figure reads met, while the route after it missed by
# 38 to 43 ps on p12. Read again, the extraction gives back the routed wires of every net whose pins
# stayed, those of a resized or swapped cell among them, so the next repair sees what the last one
# left. On p12's routed database the repair read +0.4 ps each time, and the extraction read again
# -67.4, -43.8 and -28.3 ps after the first three (from -78.0 ps). FLOW_ECO_REPAIRS bounds the
# repairs; the loop stops once the extraction read again meets setup at SS.
proc read_extraction_again {spef_file corners} {
    foreach corner $corners { read_spef -corner $corner $spef_file }
}
set repairs $::env(FLOW_ECO_REPAIRS)
if {![string is integer -strict $repairs] || $repairs < 1} { error "eco: FLOW_ECO_REPAIRS is '$repairs'" }
for {set repair 1} {$repair <= $repairs} {incr repair} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100
    set believed [sta::worst_slack -corner slow -max]
    read_extraction_again ${eco_out}_before.spef {slow fast}
    set setup [sta::worst_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    puts [format "eco: setup repair %d read %.1f ps at SS; extraction read again: setup %.1f ps at SS, hold %.1f ps at FF" \
        $repair $believed $setup $hold]
    if {$setup >= 0} break
}

# Hold once more, on the extraction read again, since the setup repairs do not look at hold
allow_slvt 0
repair_timing -hold -hold_margin 5 -setup_margin 0 -skip_buffer_removal -max_buffer_percent 5
allow_slvt 1

# Move only the new and resized cells into legal places, as the top's ECO does. Legalising every
# cell moved routed cells beside each new buffer: on p9, 1,615 nets were routed again and the route
# ended its first round at 49,955 markers.
set locked {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - [dict size $snapshot]}] cells added, [llength $locked] held in place"

# Route what the repair touched. FLOW_ECO_ROUTE=changed keeps every other net's wires; on p10 that
# route did not converge (33,514 markers after its first round, then 15,045, 13,622, 12,019, 11,302,
# 11,036 and 10,712), where the stage's own detailed route had gone from 11,729 to 3,138 in its
# fourth round. FLOW_ECO_ROUTE=all takes every signal wire off once the changed nets have their
# guides, and routes the whole partition again from the guides, as the route stage does.
unroute_changed_nets $signatures
global_route -end_incremental -resistance_aware -allow_congestion
if {$::env(FLOW_ECO_ROUTE) eq "all"} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
    }
    puts "eco: took the wires off all $count routed signal nets, to route again from their guides"
}
detailed_route_on_routed $eco_out.log -output_drc ${eco_out}_drc.rpt \
    -droute_end_iter $::env(FLOW_ECO_ROUNDS) -verbose 1

set violations 0
if {[file exists ${eco_out}_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat ${eco_out}_drc.rpt]]
}
puts "eco: $violations violations"
write_db $eco_out.odb
set handle [open $eco_out.rpt w]
puts $handle "drc_markers $violations"
close $handle
