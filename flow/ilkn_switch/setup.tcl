# Top settings

set level ilkn_switch
set build $::env(FLOW_BUILD)
set port_build $::env(FLOW_PORT)
set_thread_count $::env(THREADS)
source flow/lib/kit.tcl
source flow/lib/scan.tcl

# Floorplan
set margin 4.0
set channel 10.0
set band_height 60.0
set core_margin 1.08
set macro_halo 1.08
set table_channel 2.16
set pin_pitch_tracks 2

# Placement. The band's cells fill about a quarter of its rows. Spread at 0.30 over the band's whole
# length they lengthened the wires across the crossbar, and 0.45 with routability-driven placement
# cut the global-route overflow by a third.
set place_density 0.45

# Routing: signals up to M7, and M8 and M9 for the power mesh
set min_layer M2
set max_layer M7

# Global-route capacity held back on each layer. The band's wires run east and west on M4 and M6,
# which keep 5% in reserve, while M2 keeps a quarter for the cells' pin access. Global placement
# reads the same figures for its routability mode.
set grt_adjustments {M2 0.25 M3 0.1 M4 0.05 M5 0.1 M6 0.05 M7 0.1}
