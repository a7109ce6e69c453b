# Partition views for the top

source flow/ilkn_port/setup.tcl
read_db $build/3_place.odb
set view $::env(FLOW_VIEW)
file mkdir $build/views

# Write the abstract with every used layer blocked, so that the top routes over it on M7 only
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ilkn_port.lef
    exit
}

# Write the timing model of one corner from placement parasitics
read_kit_libs $view
read_sdc constraints/ilkn_port/abstract.sdc
set_kit_rc
estimate_parasitics -placement
write_timing_model -library_name ilkn_port_$view -cell_name ilkn_port $build/views/ilkn_port_$view.lib
