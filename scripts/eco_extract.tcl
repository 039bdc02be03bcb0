# ROUTED ECO: EXTRACTION
# Extracts the routed database named by ECO_FROM with OpenRCX and writes
# RESULTS_DIR/ECO_TO_before.spef for the ECO round that follows. It runs in
# a session of its own: extraction rewrites the database's wires in memory,
# and the detailed router of a later ECO in the same session then saw
# hundreds of thousands of false violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 5_route.sdc

source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_TO)_before.spef
puts "eco_extract: SPEF written"
