# Flat block for sta

source flow/lib/kit.tcl

# Stop with a FAIL line, because a check that can't run must never pass
proc flat_fail {check message} {
    puts "$check: $message"
    puts "FAIL: $check"
    exit 1
}

proc require_files {check files} {
    foreach file $files {
        if {![file readable $file]} { flat_fail $check "missing file $file" }
    }
}

# Read both levels at one corner, link the top and annotate every copy of the partition
proc read_flat_design {check corner} {
    set top_spef $::env(FLAT_TOP_SPEF)
    set port_spef $::env(FLAT_PORT_SPEF)
    require_files $check [list $top_spef $port_spef]
    set partitions [read_flat_netlists $check $corner]

    puts "$check: annotating $top_spef"
    read_spef $top_spef
    foreach partition $partitions {
        set name [get_full_name $partition]
        puts "$check: annotating $name from $port_spef"
        read_spef -path $name $port_spef
    }
    return $partitions
}

# Read both netlists at one corner and link the top
proc read_flat_netlists {check corner} {
    global kit_libdir
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set port_netlist $::env(FLAT_PORT_NETLIST)
    require_files $check [list $top_netlist $port_netlist]

    puts "$check: reading the $corner Liberty"
    suppress_msg 1212
    foreach lib [kit_cell_libs $corner] { read_liberty $lib }

    # Time the macro by its typical view at every corner, as it has no other
    read_liberty $kit_libdir/fakeregfile_128x64.lib

    puts "$check: linking $top_netlist with $port_netlist"
    read_verilog $top_netlist
    read_verilog $port_netlist
    link_design -no_black_boxes ilkn_switch
    set partitions [get_cells -filter "ref_name == ilkn_port" *]
    if {[llength $partitions] != 4} { flat_fail $check "found [llength $partitions] partitions, not 4" }
    return $partitions
}

# Fail on a loaded net without parasitics. Ports that nothing reads have no net in the SPEF.
proc check_annotation {check} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        flat_fail $check "unparsed annotation report: [string range $report 0 200]"
    }
    set missing {}
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            flat_fail $check "unparsed unannotated driver $name"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend missing $name
        }
    }
    puts "$check: $count drivers without parasitics, [llength $missing] of them with loads"
    if {[llength $missing]} { flat_fail $check "nets without parasitics: [lrange $missing 0 9]" }
}

# Read a mode's constraints from the repository root, as sign-off does
proc read_flat_sdc {check mode tree_built} {
    set sdc constraints/ilkn_switch/$mode.sdc
    require_files $check [list $sdc]
    set ::clock_tree_built $tree_built
    puts "$check: reading $sdc with clock_tree_built $tree_built"
    read_sdc $sdc
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Prove that each scan input reaches nothing but the SI pins of scan flops whose SE follows scan_en
# through buffers and an even number of inverters, and that the mode holds those SE pins low. The
# trace follows every arc, disabled ones too, so that case analysis hides no path. Returns the number
# of misses, of which the first ten are printed on MISS lines.
proc prove_scan_inputs {check} {
    set misses 0
    set heads 0
    foreach port [get_ports {scan_in[*]}] {
        set name [get_full_name $port]
        set reached {}
        foreach pin [get_fanout -from $port -flat -trace_arcs all] {
            if {[get_property $pin is_port]} {
                if {[get_full_name $pin] ne $name} {
                    puts "$check: MISS $name reaches the port [get_full_name $pin]"
                    incr misses
                }
                continue
            }
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin lib_pin_name] eq "SI" && [get_lib_pins -quiet [get_full_name $cell]/SE] ne ""} {
                lappend reached $pin
                continue
            }
            if {[incr misses] <= 10} { puts "$check: MISS $name reaches [get_full_name $pin] ([get_name $cell])" }
        }
        if {![llength $reached]} {
            puts "$check: MISS $name reaches no scan flop"
            incr misses
        }

        # Trace each flop's SE back to scan_en
        foreach si $reached {
            set flop [get_full_name [get_cells -of_objects $si]]
            set se [get_pins $flop/SE]
            set sources {}
            foreach pin [get_fanin -to $se -flat -startpoints_only -trace_arcs all] { lappend sources [get_full_name $pin] }
            set inverters 0
            set others {}
            foreach pin [get_fanin -to $se -flat -trace_arcs all] {
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
                if {[get_property $cell is_inverter]} {
                    incr inverters
                } elseif {![get_property $cell is_buffer]} {
                    lappend others [get_full_name $pin]
                }
            }
            set value [sta::pin_sim_logic_value $se]
            if {$sources ne "scan_en" || [llength $others] || $inverters % 2 || $value ne "0"} {
                puts "$check: MISS $name feeds $flop/SI, whose SE comes from {$sources} through {$others} and $inverters inverters, held at $value"
                incr misses
                continue
            }
            puts "$check: $name feeds $flop/SI, whose SE follows scan_en and is held at 0"
            incr heads
        }
    }
    puts "$check: [llength [get_ports {scan_in[*]}]] scan inputs, $heads chain heads found, $misses misses"
    return $misses
}
