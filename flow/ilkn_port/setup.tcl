# Partition settings

set level ilkn_port
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
source flow/lib/kit.tcl
source flow/lib/scan.tcl

# Floorplan
set utilization 0.54
set core_margin 1.08
set macro_halo 1.08
set pin_channel 4.32
# Placement blockage under the lower corner of each pin edge, below the rows that the halo cuts:
# 3 um in under the macro, 1.08 um past its pin channel and 3.24 um (twelve rows) deep. p12's route
# left 614 of its 839 markers within 4 um of three such corners (636 of 846 after its ECO, 304 at one
# corner), on M2 to M6.
set pin_corner {3.0 1.08 3.24}
# Inner-edge pins four M5 tracks apart. At two tracks the 790 pins and their port registers packed
# the south strip to 73 to 83% of its rows, and detailed routing left most of its markers there.
set pin_pitch_tracks 4

# Keep the top's die at 2:1. The top adds two margins and a channel across, and two margins and the
# band up, so 2w + 2m + c = 2(2h + b + 2m) gives w = 2h + b + m - c/2 (59 um for the plan's figures).
set top_margin 4.0
set top_channel 10.0
set top_band 60.0
set width_less_twice_height [expr {$top_band + $top_margin - $top_channel / 2}]

# Placement. Scan flops and the macros' channels take the cells to about 66% of the free rows, and
# the target stays just above that so that the cells spread evenly against the congestion.
set place_density 0.68

# Signal-wire resistance and capacitance per micron for the estimates before routing, fitted to the
# extraction of a routed partition (scripts/rc_fit.py). On p11e the kit's figures read 17% less
# wire capacitance than extraction (21 to 31% less on M4 and M6), and the global-route estimate of
# the routed wires met setup where extraction missed it by 60 ps.
set level_rc flow/ilkn_port/rc.tcl

# Clock targets, set at the tree stage and again at global route (grt.tcl): the macros' lead ahead of
# the registers' mean at SS, for the macros' input hold, and the greatest lateness of a port register
# past the port registers' mean before its leaf is moved (sign-off allows 44.4 ps either way)
set macro_lead 70
set port_excess 30.0

# Routing
set min_layer M2
set max_layer M6

# Global-route capacity held back on each layer. The horizontal layers carry most of the demand
# across the wide block, so M4 and M6 keep only 5% in reserve, while M2 keeps a quarter for pin
# access. Global placement reads the same figures for its routability mode.
set grt_adjustments {M2 0.25 M3 0.1 M4 0.05 M5 0.1 M6 0.05}
