# Top without the M6-M7 vias over one partition

set top_db $::env(IR_TOP_DB)
set instance $::env(IR_CUT_INSTANCE)
set cut_db $::env(IR_CUT_DB)

read_db $top_db
set block [ord::get_db_block]
set partition [$block findInst $instance]
if {$partition eq "NULL"} {
    puts "ir-cut-vias: no instance $instance"
    exit 1
}
set outline [$partition getBBox]

# Remove the vias of both rails whose centre lies over the partition
set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "ir-cut-vias: removed $removed M6-M7 vias over $instance"
if {$removed == 0} { exit 1 }
write_db $cut_db
