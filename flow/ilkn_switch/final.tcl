# Top fill and final database

source flow/ilkn_switch/setup.tcl
source flow/ilkn_switch/backend.tcl

read_db $build/5_3_eco.odb
read_top_corners
set_kit_rc

# Fill the rows with decaps and fillers of both Vt flavors, and connect every new supply pin
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Report both corners on the extracted wires, with the constraints read after the extraction (route.tcl)
extract_routed $build/6_final.spef
read_mode_sdc_after_tree $level func
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    >> $build/6_final_paths.rpt
report_clock_skew > $build/6_final_skew.rpt
report_corners $build/6_final.rpt $corners

# Carry the router's count over from the last routing
set handle [open $build/5_3_eco.rpt]
set routed [read $handle]
close $handle
set handle [open $build/6_final.rpt a]
puts $handle [lindex [regexp -inline -line {^router_violations .*$} $routed] 0]
close $handle
