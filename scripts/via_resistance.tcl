# VIA RESISTANCE FOR EXTRACTION
# The technology LEF gives the cuts no resistance, so OpenRCX would extract
# every via as a short. The platform's setRC.tcl has a value for each cut:
# it is set on the technology's layer (in ohms) before extract_parasitics.
# With them, the ECO's slacks on extracted wires came within 0.6 ps of
# signoff's on the slice's worst hold path (slice-final-5); the flow's own
# final extraction without them read that path 8 ps worse.
set oqe_vias 0
set oqe_rc [open $::env(SET_RC_TCL)]
foreach oqe_line [split [read $oqe_rc] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $oqe_line -> oqe_via oqe_kohm] } {
    [[ord::get_db_tech] findLayer $oqe_via] setResistance [expr { $oqe_kohm * 1000.0 }]
    incr oqe_vias
  }
}
close $oqe_rc
if { $oqe_vias == 0 } {
  error "via_resistance: no via resistance found in $::env(SET_RC_TCL)"
}
puts "via_resistance: $oqe_vias via resistances from the platform"
