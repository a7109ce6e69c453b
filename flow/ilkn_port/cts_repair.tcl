# Partition timing repair after the tree

source flow/ilkn_port/setup.tcl
source flow/lib/backend.tcl
source flow/ilkn_port/repair.tcl

read_db $build/4_1_cts.odb
read_corner_libs {slow fast}
set_kit_rc
set_wire_rc -clock -layer M5
set_kit_dont_use

# Read the constraints again, so that the port budgets count from the tree's mean arrival
read_mode_sdc_after_tree $level func
estimate_parasitics -placement
report_corners $build/4_cts_before.rpt {slow fast}

# Repair slew and load with LVT cells
allow_slvt 0
repair_design
detailed_placement

# Repair setup at both corners, with SLVT allowed where a path needs it
allow_slvt 1
estimate_parasitics -placement
repair_setup 10
detailed_placement

# Repair hold. The margin covers the step from placement estimates to extracted wires.
estimate_parasitics -placement
repair_hold 15 15
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/4_cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    >> $build/4_cts_paths.rpt
report_arrivals registers [register_clock_pins] {slow fast}
report_arrivals ports [port_register_pins] {slow fast} [register_clock_pins]
report_arrivals macros [get_pins *.u_macro/?clk] {slow fast} [register_clock_pins]
report_corners $build/4_cts.rpt {slow fast}
write_db $build/4_cts.odb
