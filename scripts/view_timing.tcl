# Timing views against the routed layout

set check view-timing
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set table $::env(VIEW_TABLE)

proc stop {message} {
    global check
    puts "$check: $message"
    puts "FAIL: $check"
    exit 1
}

proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

# Measure what a timing model gives each port, in the way that write_timing_model counts it: the
# latest clock to output from a register, and the setup and hold margins of an input against each
# clock that captures it. Only ends launched and captured by one clock count, because a crossing
# takes its launch edge where the two periods meet. An end under set_max_delay is left out too, as
# the model has none.
proc port_arcs {} {
    set arcs {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        foreach end [find_timing_paths -to $port -path_delay max -group_path_count 4 -endpoint_path_count 4] {
            if {[$end is_path_delay] || [get_property [get_property $end startpoint] is_port]} continue
            set clock [get_name [get_property $end startpoint_clock]]
            if {$clock ne [get_name [$end target_clk]]} continue
            set key [list $name clock_to_output $clock]
            set value [$end data_arrival_time]
            if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} { dict set arcs $key $value }
        }
    }
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach {kind side} {setup max hold min} {
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 2 -endpoint_path_count 2] {
                if {![$end is_check] || [$end is_path_delay]} continue
                if {[get_name [get_property $end startpoint_clock]] ne [get_name [$end target_clk]]} continue
                set start [lindex [get_property $end points] 0]
                set data [expr {[$end data_arrival_time] - [$start arrival]}]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                set key [list $name $kind [get_name [$end target_clk]]]
                if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} { dict set arcs $key $value }
            }
        }
    }
    return $arcs
}

# Layout side: the routed database with its parasitics, and the constraints that the view was
# written from
if {$side eq "layout"} {
    source flow/lib/kit.tcl
    set files [concat $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(VIEW_LIBS)]
    foreach file $files {
        if {![file readable $file]} { stop "missing file $file" }
    }
    if {[catch {
        read_db $::env(VIEW_DB)
        read_kit_libs $corner $::env(VIEW_LIBS)
        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        if {$::env(VIEW_DERATE_GAP)} { set derated [port_arcs] }

        # Drop the derates, as write_timing_model does while it writes the view
        unset_timing_derate
        set arcs [port_arcs]
    } message]} {
        stop "$corner layout stopped: $message"
    }

    # Show what the derates add to each kind of arc, which the view leaves out
    if {$::env(VIEW_DERATE_GAP)} {
        set gaps {}
        dict for {key value} $arcs {
            if {![dict exists $derated $key]} continue
            set gap [expr {[dict get $derated $key] - $value}]
            set kind [lindex $key 1]
            if {![dict exists $gaps $kind] || $gap > [lindex [dict get $gaps $kind] 0]} {
                dict set gaps $kind [list $gap [lindex $key 0]]
            }
        }
        dict for {kind entry} $gaps {
            puts "$check: $corner derates add up to [ps [lindex $entry 0]] ps to $kind arcs ([lindex $entry 1]), which the view leaves out"
        }
    }
    set handle [open $table w]
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        puts $handle "clock [get_name $clock] [get_property $clock period] $port"
    }
    dict for {key value} $arcs { puts $handle "arc $key [ps $value]" }
    close $handle
    puts "$check: $corner layout gives [dict size $arcs] port arcs, written to $table"
    exit 0
}

# View side: instantiate the view's cell in a probe with the same ports and propagated clocks. On an
# ideal clock OpenSTA takes the view's own clock tree latency off its clock to output. No load is
# set, because the view's output pin capacitance is the load that it was characterized at.
set library $::env(VIEW_LIBERTY)
set tolerance $::env(VIEW_TOLERANCE_PS)
foreach file [list $library $table] {
    if {![file readable $file]} { stop "missing file $file" }
}
read_liberty $library
set cell_name $::env(VIEW_CELL)
set cell [sta::find_liberty_cell $cell_name]
if {$cell eq "NULL"} { stop "$library has no cell $cell_name" }

# Write the probe's Verilog from the cell's ports
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set direction [get_property [get_lib_pins $cell_name/$name] direction]
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
        set range ""
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
$ports finish
set probe [file rootname $table]_probe.v
set handle [open $probe w]
puts $handle "module view_probe ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $cell_name u_view ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $probe
link_design view_probe

# Clocks as in the layout, and every data input launched at time 0
set handle [open $table]
set layout {}
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "clock"} {
        lassign $line - name period port
        create_clock -name $name -period $period [get_ports $port]
    } elseif {[lindex $line 0] eq "arc"} {
        dict set layout [lrange $line 1 3] [lindex $line 4]
    } else {
        stop "unparsed line in $table: $line"
    }
}
close $handle
if {![dict size $layout]} { stop "$table holds no arc" }
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports [get_full_name [get_property $clock sources]] }
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
# Launch and capture each port on the clocks that the layout gives it, or on the first clock
set port_clocks {}
dict for {key value} $layout { dict lappend port_clocks [lindex $key 0] [lindex $key 2] }
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    set clocks [expr {[dict exists $port_clocks $name] ? [lsort -unique [dict get $port_clocks $name]] : [get_name [lindex [all_clocks] 0]]}]
    foreach clock $clocks {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock -add_delay $port
        } else {
            set_output_delay 0 -clock $clock -add_delay $port
        }
    }
}
set_propagated_clock [all_clocks]
set view [port_arcs]
puts "$check: $corner view gives [dict size $view] port arcs, layout [dict size $layout]"

# Compare each arc, and fail on one that the view lacks. An arc of the view alone is only counted,
# because the layout leaves a port unjudged where its constraints give it no input delay or bound it
# by set_max_delay, as the view's own characterization does not.
set misses 0
set worst {}
dict for {key value} $layout {
    lassign $key port kind clock
    if {![dict exists $view $key]} {
        if {[incr misses] <= 10} { puts "$check: MISS $kind arc $port against $clock is in the layout only" }
        continue
    }
    set difference [expr {[ps [dict get $view $key]] - $value}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $value]
    }
    if {abs($difference) > $tolerance} {
        if {[incr misses] <= 10} {
            puts [format "%s: MISS %s %s against %s, view %.2f ps, layout %.2f ps" $check $kind $port $clock [ps [dict get $view $key]] $value]
        }
    }
}
set view_only {}
dict for {key value} $view {
    if {![dict exists $layout $key]} { lappend view_only [join $key] }
}
if {[llength $view_only]} {
    puts "$check: note: [llength $view_only] arcs of the view have no timed counterpart in the layout, among them [lrange $view_only 0 4]"
}
dict for {kind entry} $worst {
    lassign $entry difference port value
    puts [format "%s: %s %s largest difference %.2f ps at %s (layout %.2f ps), tolerance %.1f ps" \
        $check $corner $kind $difference $port $value $tolerance]
}
if {$misses} {
    puts "$check: $corner $misses misses"
    puts "FAIL: $check $corner"
    exit 1
}
puts "PASS: $check $corner"
