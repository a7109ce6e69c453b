# Partition extraction in a session of its own, for the ECO stage
#
# Extraction drops the router's patches from the session that runs it, so the ECO, which routes
# again afterwards, reads the parasitics that this session writes.

source flow/ilkn_port/setup.tcl

read_db $::env(FLOW_EXTRACT_DB)
read_kit_libs slow
set_kit_rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
puts "extract: wrote $::env(FLOW_EXTRACT_SPEF)"
