# NETLIST AND ESTIMATED PARASITICS BEFORE DETAILED ROUTING
# Writes a level's netlist and a placement-estimated SPEF, named after the
# level, from an unrouted database (placement or the global route), so that
# flat timing can run before the level is routed. Clock wires are estimated on M5, as the flow's clock tree
# assumed (scripts/pre_cts.tcl); signal wires take the platform's figures.
# Inputs: FLAT_EXPORT_DB, FLAT_EXPORT_SDC, FLAT_EXPORT_OUT (a folder),
# FLAT_SLICE_LIB (the slice's slow view), FLOW_HOME.
foreach name {FLAT_EXPORT_DB FLAT_EXPORT_SDC FLAT_SLICE_LIB} {
  if {![file readable $::env($name)]} { error "cannot read $name: $::env($name)" }
}
set out $::env(FLAT_EXPORT_OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {R L SL} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$stamp
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(FLAT_SLICE_LIB)
read_db $::env(FLAT_EXPORT_DB)
source $platform/setRC.tcl
source [file join [file dirname [info script]] upper_layer_rc.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLAT_EXPORT_SDC)
estimate_parasitics -placement -spef_file $out/[[ord::get_db_block] getName].spef
# Physical-only cells (taps, fill) have no timing and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      lappend physical [$master getName]
    } elseif {[$master getType] eq "CORE" && [sta::find_liberty_cell [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
set name [[ord::get_db_block] getName]
write_verilog -remove_cells $physical $out/$name.v
puts "flat export: $out/$name.v and $name.spef, [llength $physical] physical-only masters left out"
