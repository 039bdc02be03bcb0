# ROUTED ECO: EXTRACTION
# Extracts the routed database named by ECO_FROM with OpenRCX and writes
# RESULTS_DIR/ECO_TO_before.spef for the ECO round that follows. It runs in
# a session of its own: extraction rewrites the database's wires in memory,
# and the detailed router of a later ECO in the same session then saw
# hundreds of thousands of false violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 5_route.sdc

# The technology LEF gives cuts no resistance: take the platform's.
set vias 0
set rc [open $::env(SET_RC_TCL)]
foreach line [split [read $rc] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kohm * 1000.0 }]
    incr vias
  }
}
close $rc
if { $vias == 0 } {
  error "eco_extract: no via resistance found in $::env(SET_RC_TCL)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_TO)_before.spef
puts "eco_extract: $vias via resistances from the platform, SPEF written"
