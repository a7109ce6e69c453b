# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the band's cells, M7 straps, and the M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Space the via stacks' cuts from the rails up to the M7 straps, since pdngen packs the V6 cuts 34 nm
# apart and the deck's V6 spacing rule wants 45
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M8 to M9 cuts, which pdngen otherwise packs closer than the kit's GDS rules allow
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps, with the V6 cuts spaced for the deck
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ilkn_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the tables' M4 supply stripes through M5 straps over them, the M5 straps through M6 straps
# across them (M5 and M7 both run north and never cross), and the M6 straps through M7 straps of the
# table's own, which join the M8 mesh. The core's M7 straps stand 10.8 um apart, wider than a table
# with its halo, and pdngen trims a macro grid's M6 straps to the macro: with the core's M7 alone,
# u_fc_table0 and u_fc_table6 were cut off from VDD and u_fc_table7 from VSS.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid tables -layer M7 -width 0.544 -spacing 0.416 -pitch 4.32 -offset 1.0
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tables -layers {M7 M8}

pdngen

# Stop when any supply shape, macro pin or partition pin is cut off from the grid (PSM-0069)
check_power_grid -net VDD
check_power_grid -net VSS
