# ROUTED LEVEL AT ANOTHER PERIOD
# One routed level, its extraction and a constraint set, at SS with
# propagated clocks: the worst slack and the failing endpoints grouped by
# the units that launch and capture them. Inputs: LEVEL_TOP, LEVEL_NETLIST,
# LEVEL_SPEF, LEVEL_SDC, LEVEL_LIBS (extra Liberty, may be empty), FLOW_HOME.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {R L SL} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$stamp
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
foreach library $::env(LEVEL_LIBS) { read_liberty $library }
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(LEVEL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_spef $::env(LEVEL_SPEF)
sta::set_analysis_type_cmd on_chip_variation

proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} { return "port [regsub {\[\d+\]$} [lindex $parts 0] {[*]}]" }
  set depth [expr {[string match u_spine* [lindex $parts 0]] ? 2 : 1}]
  return [join [lrange $parts 0 [expr {$depth - 1}]] /]
}

set classes [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
  }
}
puts [format "level %s: setup WNS %.1f ps, TNS %.1f ps" $::env(LEVEL_TOP) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach key [lsort -command {apply {{a b} {
  upvar classes classes
  expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
}}} [dict keys $classes]] {
  lassign [dict get $classes $key] count worst
  puts [format "class %-60s %6d %8.1f" $key $count $worst]
}
