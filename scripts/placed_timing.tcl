# PLACED TIMING AT THE SLOW CORNER
# Ideal clocks and placement parasitics, with the SDC's derates and
# uncertainty. The worst paths go to the report with every stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set out [open $report w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -group_path_count 1 -to [all_registers -clock $name] \
    -format full -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  puts $out "==== worst path to $name registers\n$text"
}
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
puts $out "==== worst endpoints\n[sta::redirect_string_end]"
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format full -fields {fanout cap slew} -digits 1
puts $out "==== five worst paths\n[sta::redirect_string_end]"
close $out

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts "placed timing $::env(DESIGN_NAME) slow: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
puts "paths in $report"

# PATH CLASSES
# Every failing endpoint's worst path, grouped by the unit that launches it
# and the unit that captures it (two levels of hierarchy, or the port).
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} { return "port [lindex $parts 0]" }
  set depth [expr {[string match u_spine* [lindex $parts 0]] ? 2 : 1}]
  return [join [lrange $parts 0 [expr {$depth - 1}]] /]
}
set classes [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [unit_of [get_property $path startpoint]]
  set end [unit_of [get_property $path endpoint]]
  regsub {\[\d+\]$} $start {[*]} start
  set slack [get_property $path slack]
  set key "$start -> $end"
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
  }
}
set out [open $report a]
puts $out "==== failing path classes (endpoints, worst slack ps)"
foreach key [lsort -command {apply {{a b} {
  upvar classes classes
  expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
}}} [dict keys $classes]] {
  lassign [dict get $classes $key] count worst
  puts $out [format "%-70s %6d %8.1f" $key $count $worst]
  puts [format "class %-70s %6d %8.1f" $key $count $worst]
}
close $out

# THRESHOLD VOLTAGE
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && [$inst getMaster] ne "" &&
      [[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* $master] && ![string match FILLER* $master] &&
      ![string match DECAP* $master]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "placed cells %s: R %d, L %d, SL %d, SLVT %.1f%%" $::env(DESIGN_NAME) [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
