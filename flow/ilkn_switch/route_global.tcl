# Top global route after the tree

source flow/ilkn_switch/setup.tcl
source flow/ilkn_switch/backend.tcl

read_db $build/4_cts.odb
read_top_corners
read_mode_sdc_after_tree $level func
set_kit_rc
set_kit_dont_use
allow_slvt 1

set block [ord::get_db_block]
set db [ord::get_db]

# Balance the band to the partitions again on the global route's estimate, by the delay chain ahead of
# the band tap. The tree stage balances on the placement's estimate of M5 wires, on which the band's
# one tree reads early: on t10 the band's registers stood 10.1 ps after the partitions' there and
# 20.1 ps after them on the global route. Sign-off's port budgets count from the band's mean arrival.
# A session of its own (FLOW_BAND_PROBE=1) routes the tree stage's database globally and reads the
# offset; this one then takes a chain buffer out for each delay step of a late band, or puts one in
# for an early band, before its own global route. Changing the chain in this session after its
# parasitics were estimated stopped the repair that follows (EST-0104).
if {![info exists ::env(FLOW_BAND_PROBE)]} {
    set probe_log $build/5_1_grt_probe.log
    set ::env(FLOW_BAND_PROBE) 1
    if {[catch {exec openroad -no_init -threads $::env(THREADS) -exit flow/ilkn_switch/route_global.tcl > $probe_log 2>@1}]} {
        error "route: the band's probe session failed, see $probe_log"
    }
    unset ::env(FLOW_BAND_PROBE)
    set handle [open $probe_log]
    set found [regexp -line {^band-probe: band ([-0-9.]+) ps, partitions ([-0-9.]+) ps, offset ([-0-9.]+) ps$} [read $handle] \
        -> band ports offset]
    close $handle
    if {!$found} { error "route: no band-probe line in $probe_log" }
    puts [format "clock: global route probe, band %.1f ps, partitions %.1f ps, offset %+.1f ps" $band $ports $offset]
    if {abs($offset) > $balance_tolerance} {
        set tap [$block findInst band_tap]
        set chain {}
        set driver [[[$tap findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^band_balance_} [[$driver getInst] getName]]} {
            lappend chain [$driver getInst]
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set steps [expr {int(round(abs($offset) / $delay_step))}]
        # The tree stage keeps repair off the tap and the chain; lift that while they change, and
        # put it back on what is left
        $tap setDoNotTouch 0
        foreach inst $chain {
            $inst setDoNotTouch 0
            [[$inst findITerm Y] getNet] setDoNotTouch 0
        }
        if {$offset > 0} {
            set removed [lrange $chain 0 [expr {min($steps, [llength $chain]) - 1}]]
            if {[llength $removed]} {
                set source [[[lindex $removed end] findITerm A] getNet]
                [$tap findITerm A] disconnect
                foreach inst $removed {
                    set net [[$inst findITerm Y] getNet]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                }
                [$tap findITerm A] connect $source
            }
            puts "clock: took [llength $removed] of the [llength $chain] buffers out of the band's chain"
        } else {
            delay_ahead_of $tap band_balance_grt $steps
            detailed_placement
            puts "clock: put $steps buffers into the band's chain"
        }
        foreach inst [$block getInsts] {
            if {[regexp {^band_(tap|balance_)} [$inst getName]]} {
                $inst setDoNotTouch 1
                [[$inst findITerm Y] getNet] setDoNotTouch 1
            }
        }
    }
}

# Lift the trunk's rule for global routing, to put it back for the detailed router. Where the band
# overflows, the global router drops the rule one net at a time and starts its rounds again (GRT-0273).
set ruled {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "route: [expr {[llength $ruled] / 2}] nets lifted off their rule for global routing"

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to the power mesh
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/5_1_grt_congestion.rpt \
    -allow_congestion -verbose
estimate_parasitics -global_routing
lassign [band_clock_offset] band ports offset
if {[info exists ::env(FLOW_BAND_PROBE)]} {
    puts [format "band-probe: band %.3f ps, partitions %.3f ps, offset %.3f ps" $band $ports $offset]
    exit
}
puts [format "clock: global route, band %.1f ps, partitions %.1f ps, offset %+.1f ps" $band $ports $offset]

# Repair on routed parasitics, then legalize and reroute only the nets that moved. Repair inside an
# incremental route reroutes every net it touches at once, which was far slower.
report_worst_slack -max
report_worst_slack -min
# Repair slew against a limit 20% below the SDC's. On t10 the routed wires left 278 pins over the 320 ps
# limit at SS (worst 398 ps, mostly scan inputs fed across the band), which this stage had met on its
# estimate.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_incremental.rpt -allow_congestion

# Put the trunk's rule back
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}

# Check antennas. The kit's technology LEF has no antenna rules and no diode cell, so this is a check only.
check_antennas

# Report both corners on routed parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    >> $build/5_1_grt_paths.rpt
report_corners $build/5_1_grt.rpt $corners
write_db $build/5_1_grt.odb

# Draw the congestion map, which needs this session's routing
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width 1600 $build/5_1_grt_congestion.png
