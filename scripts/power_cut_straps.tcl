# Partition without the supply straps of one layer

set odb $::env(POWER_ODB)
set layer $::env(POWER_CUT_LAYER)
set cut_db $::env(POWER_CUT_DB)

read_db $odb
set block [ord::get_db_block]

# Remove the strap wires of both rails on the layer, and keep the vias
set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "power-cut-straps: removed $removed $layer straps"
if {$removed == 0} { exit 1 }
write_db $cut_db
