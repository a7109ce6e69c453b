# Partition placement repair

source flow/ilkn_port/setup.tcl

read_db $build/3_1_place_global.odb
read_kit_libs slow
read_mode_sdc $level func
set_kit_rc
set_kit_dont_use

# Buffer the ports and repair slew and load with LVT cells
estimate_parasitics -placement
allow_slvt 0
buffer_ports -inputs -outputs
repair_design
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
