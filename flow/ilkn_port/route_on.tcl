# Partition routing on: more rounds of detailed route on the last ECO pass's database
#
# Each ECO pass routes the whole partition again from its guides and ends with router markers. This
# stage repairs nothing and routes that database on, keeping every wire, so that the router works
# only where markers lie, as the top's ECO stage does by default (TOP_ECO=route). The gaps that
# make metal-gaps finds below a layer's least spacing all lie at such markers.

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/lib/droute.tcl

puts "route-on: starting from $::env(FLOW_ROUTED)"
read_db $::env(FLOW_ROUTED)

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route_on_routed $build/5_6_route_on.log -output_drc $build/5_6_route_on_drc.rpt \
    -droute_end_iter $::env(FLOW_ROUTE_ON_ROUNDS) -verbose 1

set violations 0
if {[file exists $build/5_6_route_on_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $build/5_6_route_on_drc.rpt]]
}
puts "route-on: $violations violations after routing on"
write_db $build/5_6_route_on.odb
set handle [open $build/5_6_route_on.rpt w]
puts $handle "drc_markers $violations"
close $handle
