# Top repair on the routed database

source flow/ilkn_switch/setup.tcl
source flow/ilkn_switch/backend.tcl
source flow/lib/droute.tcl

read_db $build/5_2_route.odb
read_top_corners
set_kit_rc
set_kit_dont_use
allow_slvt 1
set block [ord::get_db_block]

# Pins, cells and places of a net's instance terminals, to find the nets that repair changed
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    return [lsort $terms]
}

# Report each corner's worst slack and failing paths
proc report_slack {label} {
    global corners
    foreach corner $corners {
        set setup [find_timing_paths -corner $corner -path_delay max -group_path_count 1000 -slack_max 0]
        set hold [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -slack_max 0]
        puts [format "eco: %s %s setup %.1f ps (%d paths), hold %.1f ps (%d paths)" $label $corner \
            [sta::worst_slack -corner $corner -max] [llength $setup] [sta::worst_slack -corner $corner -min] [llength $hold]]
    }
}

# Read the routed stage's extraction, because extracting here would drop the router's patches. The
# constraints come after it, because at_mean_arrival picks the port budgets' reference register on the
# clock arrivals that the session holds when the SDC is read: read before the extraction, the reference
# is the register at the mean without wires, and it sits 24.5 ps after the extracted mean at SS on the
# partition's p18 (see route.tcl).
foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
}
read_mode_sdc_after_tree $level func
report_slack before

# TOP_ECO=off passes the routed database on unrepaired and says so. On t7 the stage's route of the
# 165 changed and 164 marker nets went from 315 to 1,253 markers in eight rounds and took setup from
# -39.4 to -62.7 ps at SS, and on t8 from 190 to 2,420 markers after nine rounds; t8's route stage
# left one hold path (-1.4 ps at FF).
if {$::env(FLOW_ECO) eq "off"} {
    puts "eco: not run, switched off (TOP_ECO=off)"
    file copy -force $build/5_2_route.rpt $build/5_3_eco.rpt
    set handle [open $build/5_3_eco.rpt a]
    puts $handle "eco_not_run switched_off"
    close $handle
    write_db $build/5_3_eco.odb
    exit
}

# TOP_ECO=route repairs nothing and routes the routed database on for more rounds. Every wire stays,
# and the router works only where markers lie. Run on the partition's routed database in a session
# of its own, thirteen such rounds took p18e2 from 892 to 409 markers, with 1,182 after the first.
if {$::env(FLOW_ECO) eq "route"} {
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
    detailed_route_on_routed $build/5_3_eco.log -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) \
        -output_drc $build/5_3_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations violations after routing on"
    write_db $build/5_3_eco.odb
    extract_routed $build/5_3_eco.spef
    report_slack after
    report_corners $build/5_3_eco.rpt $corners
    set handle [open $build/5_3_eco.rpt a]
    puts $handle "router_violations $violations"
    close $handle
    exit
}
if {$::env(FLOW_ECO) ne "on"} { error "eco: FLOW_ECO is '$::env(FLOW_ECO)', not on, route or off" }

# Repair needs a routed database whose nets all connect: the incremental global route rebuilds each
# touched net from its wires, and a net cut by open markers stops it (RSZ-0074). Above this many router
# markers the stage passes the routed database on unrepaired and says so in its log and report.
set eco_max_markers 1000
set handle [open $build/5_2_route.rpt]
regexp -line {^router_violations (\d+)} [read $handle] -> routed_markers
close $handle
if {$routed_markers > $eco_max_markers} {
    puts "eco: not run, the routed database has $routed_markers router markers (at most $eco_max_markers for repair)"
    file copy -force $build/5_2_route.rpt $build/5_3_eco.rpt
    set handle [open $build/5_3_eco.rpt a]
    puts $handle "eco_not_run router_violations $routed_markers over $eco_max_markers"
    close $handle
    write_db $build/5_3_eco.odb
    exit
}

# Stop here when both corners are met
set setup_met [expr {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -max] >= 0}]
set hold_met [expr {[sta::worst_slack -corner slow -min] >= 0 && [sta::worst_slack -corner fast -min] >= 0}]
if {$setup_met && $hold_met} {
    puts "eco: nothing to repair"
    file copy -force $build/5_2_route.rpt $build/5_3_eco.rpt
    write_db $build/5_3_eco.odb
    exit
}

# Record every placed cell and signal net ahead of repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}

# Take the wires off every signal net that a router marker names. The incremental global route builds
# each net from its wires, and a net left open by a marker stopped the repair (RSZ-0074). Clock nets
# and the trunk's ruled nets keep theirs, since repair leaves the trunk and the trees alone: on t9, 36
# of the route's markers lay on the clock root and trunk nets, whose double-width rule meets the
# branches' full M5. Routing every marker net again, the stage went from 315 to 1,253 markers on t7
# and from 190 to 2,420 on t8.
set marked {}
if {[file exists $build/5_2_route_drc.rpt]} {
    set handle [open $build/5_2_route_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        dict set marked $name 1
    }
    close $handle
}
set unrouted 0
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted }
}
puts "eco: took the wires off $unrouted of the [dict size $marked] nets named by router markers, clock nets kept"

# Repair setup and hold with routed parasitics, and route the changed nets with the capacity
# reserves of the global route stage. repair_design is left out: on a routed database it warns that
# it has no parasitic estimate and uses wire-load models (EST-0027). On t6 it added 204 buffers, 582
# nets were routed again, and some of them went round the northern partitions through the die's
# margin (net8885 from 28.8 to 72.1 fF and 2.9 to 15.7 kOhm), so setup fell from -104.8 to -1069.8 ps
# at SS. Without it and with the reserves (t6e), 229 nets were routed again and setup held at
# -104.3 ps; with it and the reserves (t6f), the result was t6's again. If the repair stops on a net
# that the global router cannot rebuild, the stage passes the routed database on unrepaired and says so.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {[catch {
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_hold $eco_hold_margin
} message]} {
    puts "eco: not run, the repair stopped: $message"
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    file copy -force $build/5_2_route.rpt $build/5_3_eco.rpt
    set handle [open $build/5_3_eco.rpt a]
    puts $handle "eco_not_run repair stopped"
    close $handle
    exit
}

# Move only the new and resized cells into legal places
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

# Take the wires off every net whose pins changed or moved, and route those nets again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
if {$rerouted > 0} {
    detailed_route_on_routed $build/5_3_eco.log -droute_end_iter $::env(FLOW_ROUTE_ROUNDS) -output_drc $build/5_3_eco_drc.rpt \
        -verbose 1
    set violations [detailed_route_num_drvs]
} else {
    set handle [open $build/5_2_route.rpt]
    regexp -line {^router_violations (\d+)} [read $handle] -> violations
    close $handle
}
puts "eco: $violations violations after routing"

# Write the database, then report both corners after the change
write_db $build/5_3_eco.odb
extract_routed $build/5_3_eco.spef
report_slack after
report_corners $build/5_3_eco.rpt $corners
set handle [open $build/5_3_eco.rpt a]
puts $handle "router_violations $violations"
close $handle
