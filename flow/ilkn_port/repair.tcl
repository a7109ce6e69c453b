# Partition repair helpers

# Repair setup with the larger scan flops allowed. The kit barring keeps SDF* out of synthesis, where
# the scan swap places them; repair may still size a scan flop up, and without that the transmit
# stage's in_valid flop (SDFHx1) drove 39 fF at a slew of 515 ps once routed.
proc repair_setup {margin} {
    set flops {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
    unset_dont_use $flops
    repair_timing -setup -setup_margin $margin -repair_tns 100
    set_dont_use $flops
}

# Repair hold with LVT buffers and the kit's delay cells, which the platform bars with the other *xp*
# cells. With plain buffers alone the input port registers and scan shift took 4,165 cells.
proc repair_hold {margin max_buffer_percent} {
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    allow_slvt 0
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent $max_buffer_percent
    set_dont_use $delay_cells
}
