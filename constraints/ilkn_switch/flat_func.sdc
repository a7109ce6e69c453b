# Top, functional mode, flat

# Drop the paths from the scan inputs into the first flop of each chain. The kit's scan flop has a
# setup and hold check on SI without a condition, beside the two that apply only with SE high, and
# OpenSTA keeps that check when scan_en holds SE low. The flop then captures D, so these paths carry
# no data in this mode. Flat timing reads this file only after proving, on the same netlists, that
# each scan input reaches nothing but SI pins of flops whose SE follows scan_en.
set scan_inputs [get_ports {scan_in[*]}]
set chain_heads {}
foreach pin [get_fanout -from $scan_inputs -flat -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "SI"} { lappend chain_heads $pin }
}
set_false_path -from $scan_inputs -to $chain_heads
