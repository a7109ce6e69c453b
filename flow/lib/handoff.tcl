# Hand-off views of one level

source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
read_db $::env(HANDOFF_DB)

# Write the abstract with every used layer blocked, and the netlist without taps, fill and decaps,
# which have no Liberty
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
    puts "handoff: wrote $out/$level.lef and $out/$level.v"
    exit
}

# Read one corner and its parasitics. A session never holds two corners, because write_timing_model
# then gives the fast view the slow corner's clock to output.
set corner $::env(HANDOFF_CORNER)
read_kit_libs $corner $::env(HANDOFF_LIBS)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Write a mode's constraints with the port budgets resolved against this layout
if {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc constraints/$level/$mode.sdc
    write_sdc -no_timestamp $out/${level}_$mode.sdc
    puts "handoff: wrote $out/${level}_$mode.sdc at $corner"
    exit
}

# Write the timing model from the functional constraints without a driving cell, which would
# otherwise be counted into every arc
read_sdc constraints/$level/abstract.sdc
puts [format "handoff: %s %s mean clk_core arrival %.1f ps" $level $corner [mean_clock_arrival clk_core]]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "handoff: wrote $out/${level}_$corner.lib"
