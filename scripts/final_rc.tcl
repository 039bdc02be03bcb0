# ENGINE'S FINAL EXTRACTION
# Resistance of M8 and M9 and of the cuts, set before the flow's final
# report extracts the routed engine (PRE_FINAL_REPORT_TCL).
source [file join [file dirname [info script]] upper_layer_rc.tcl]
source [file join [file dirname [info script]] via_resistance.tcl]
