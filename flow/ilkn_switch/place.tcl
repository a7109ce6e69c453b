# Top placement

source flow/ilkn_switch/setup.tcl

read_db $build/2_floorplan.odb
read_kit_libs slow [list $port_build/views/ilkn_port_slow.lib]
read_mode_sdc $level func
set_kit_rc
set_kit_dont_use

# Find the partition pin that a band register loads from or drives, through at most two buffers
proc partition_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        for {set level 0} {$level < 3} {incr level} {
            set next ""
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set master [[$other getInst] getMaster]
                if {[$master isBlock] && [string match u_port* [[$other getInst] getName]]} { return $other }
                if {[regexp {^(BUF|INV|HB)} [$master getName]] && $next eq ""} {
                    foreach pin [[$other getInst] getITerms] {
                        if {[$other isInputSignal] ? [$pin isOutputSignal] : [$pin isInputSignal]} {
                            set next [$pin getNet]
                        }
                    }
                }
            }
            if {$next eq "" || $next eq "NULL"} break
            set net $next
        }
    }
    return ""
}

# Start the crossbar's band registers beside the partition pins that they serve, each input register
# at its source's output pins and each output register at its destination's input pins. Placed freely,
# the west partitions' input registers went east of the centre and their words came back west, and
# 2,278 nets crossed the band's centre against the 1,084 that the four input words need.
set block [ord::get_db_block]
set row_height 0.27
set edge_gap 1.08
set anchored {}
foreach partition {u_port0 u_port1 u_port2 u_port3} { set groups($partition) {} }
foreach inst [$block getInsts] {
    if {![regexp {^u_xbar\.(input_word|input_port|out_|output_valid)} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    set pin [partition_pin $inst]
    if {$pin eq ""} continue
    set box [$pin getBBox]
    lappend groups([[$pin getInst] getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
    set members [lsort -integer -index 0 $groups($partition)]
    if {[llength $members] == 0} { error "place: no crossbar register beside $partition" }
    set box [[$block findInst $partition] getBBox]
    set south_side [expr {[[$block findInst $partition] getOrient] eq "R0"}]
    set width [[[lindex $members 0 1] getMaster] getWidth]
    set span [expr {[lindex $members end 0] - [lindex $members 0 0] + $width}]
    set rows [expr {int(ceil([llength $members] * $width * 1.6 / $span))}]
    for {set row 0} {$row < $rows} {incr row} { set last($row) -1000000 }
    set index 0
    foreach member $members {
        lassign $member x inst
        set row [expr {$index % $rows}]
        set x [expr {max($x - $width / 2, $last($row) + $width)}]
        set last($row) $x
        set offset [ord::microns_to_dbu [expr {$edge_gap + ($row + 1) * $row_height}]]
        set y [expr {$south_side ? [$box yMin] - $offset : [$box yMax] + $offset - [ord::microns_to_dbu $row_height]}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr index
    }
    puts [format "place: %d crossbar registers beside %s in %d rows" [llength $members] $partition $rows]
}

# Place timing- and routability-driven at the slow corner, with the routing layers and reserves of
# global routing
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $anchored { $inst setPlacementStatus PLACED }

# Give each constant pin a tie cell of its own. Synthesis leaves one tie cell for the whole top, whose
# net to the four partitions' cfg_addr[1:0] pins crossed the partitions at no capacity (t6: 501 of the
# global route's 751 overflow).
foreach {master port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$master/$port
}

# Stitch the band's chains by location, three on the core clock and one on the fabric clock
scan_stitch clk_core {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} \
    {*first_stage*} 5.4
scan_stitch clk_fabric {{scan_in[19] scan_out[19]}} {*first_stage*} 5.4
detailed_placement

# Buffer the ports and repair slew and load with LVT cells. The test ports are freed from their case
# analysis meanwhile: held at 0, test_mode was skipped by both, and its one net into the four
# partitions read 871 ps of slew at SS in sign-off against the 320 ps limit (t6e).
estimate_parasitics -placement
allow_slvt 0
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# Repair setup, with SLVT allowed where a path needs it
allow_slvt 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Report the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/3_place_paths.rpt
report_stage $build/3_place.rpt
write_db $build/3_place.odb
