# Partition detailed route, continued on the routed database
#
# The first route stage stops after a bounded number of rounds (each of the first rounds takes about
# half an hour at this size). This stage carries on from its wires: the router keeps the routed nets
# and works only where markers remain, so the later rounds cost minutes. With no marker left, or with
# no round asked for, the routed database passes on unchanged.

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/lib/droute.tcl

set rounds $::env(FLOW_REROUTE_ROUNDS)
set handle [open $build/5_2_route.rpt]
set ok [regexp -line {^drc_markers (\d+)} [read $handle] -> markers]
close $handle
if {!$ok} {
    puts "reroute: no drc_markers line in $build/5_2_route.rpt"
    exit 1
}

read_db $build/5_2_route.odb
if {$markers == 0 || $rounds == 0} {
    puts "reroute: not run ($markers markers, $rounds rounds asked)"
    file copy -force $build/5_2_route_drc.rpt $build/5_2_reroute_drc.rpt
} else {
    puts "reroute: $markers markers from the first route, up to $rounds more rounds"
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

    detailed_route_on_routed $::env(FLOW_LOG) -output_drc $build/5_2_reroute_drc.rpt -droute_end_iter $rounds -verbose 1
    set markers [detailed_route_num_drvs]
}

set handle [open $build/5_2_reroute.rpt w]
puts $handle "drc_markers $markers"
puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
close $handle
puts "reroute: $markers violations"
write_db $build/5_2_reroute.odb
