source [file join [file dirname [info script]] flat_load.tcl]
set label "$mode $corner"

# CONSTRAINED ENDPOINTS
# check_timing also lists endpoints that only a set_max_delay from an
# unclocked port times (the reset bypass of the shift mode). Those have a
# slack and are counted as constrained.
proc has_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { return 0 }
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { return 1 }
  }
  return 0
}

# The endpoints come from a check_timing run with only the unconstrained
# endpoint check enabled, so every list that it returns is one of them. The
# heading of each list must give the same count.
set report [open $out/check_setup.rpt w]
foreach error [sta::check_timing_cmd 1 1 1 1 0 1 1] {
  puts $report [lindex $error 0]
  foreach object [lrange $error 1 end] { puts $report "  $object" }
}
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set heading [lindex $error 0]
  set objects [lrange $error 1 end]
  puts $report $heading
  if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $heading -> count] || $count != [llength $objects]} {
    lappend failures "check_timing heading '$heading' does not give the [llength $objects] endpoints listed"
  }
  foreach object $objects {
    if {[has_slack $object]} {
      puts $report "  $object (timed by a path delay)"
    } else {
      lappend unconstrained $object
      puts $report "  $object"
    }
  }
}
close $report
puts "check_setup: [llength $unconstrained] unconstrained endpoints (all warnings in $out/check_setup.rpt)"
if {[llength $unconstrained]} { lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]" }

# SLACK
# An infinite slack means that no path of that kind is constrained.
proc side_name {side} { expr {$side eq "max" ? "setup" : "hold"} }

foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    lappend failures "no [side_name $side] path is constrained"
    set worst_slack($side) none
    set total_slack($side) none
    continue
  }
  set worst_slack($side) [ps $worst]
  set total_slack($side) [ps [sta::total_negative_slack_cmd $side]]
  if {$worst < 0} { lappend failures "[side_name $side] slack $worst_slack($side) ps" }
}
puts "flat timing $label: setup WNS $worst_slack(max) ps, TNS $total_slack(max) ps;\
  hold WNS $worst_slack(min) ps, TNS $total_slack(min) ps"

# WORST PATHS
proc owner {pin} {
  global slices
  set name [get_full_name $pin]
  foreach slice $slices { if {[string match $slice/* $name]} { return $slice } }
  expr {[string first / $name] < 0 ? "port" : "spine"}
}

proc path_line {end} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  format "%9.1f  %-10s %-10s %s -> %s" [get_property $end slack] [owner $start] [owner $stop] \
    [get_full_name $start] [get_full_name $stop]
}

proc report_ends {ends file} {
  set options {-format full_clock_expanded -fields {slew cap fanout hier} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}

foreach side {max min} {
  close [open $out/worst_[side_name $side].rpt w]
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 9]
  report_ends $ends $out/worst_[side_name $side].rpt
  puts "ten worst [side_name $side] paths (slack ps, start, end; full paths in $out/worst_[side_name $side].rpt)"
  foreach end $ends { puts "  [path_line $end]" }
}

source [file join [file dirname [info script]] flat_boundary.tcl]

# Port times come first, for every interface. A search through the ports
# leaves filtered arrivals behind, and each search frees the paths of the
# one before, so each path is recorded and reported as soon as it is found.
set port_times {}
foreach slice $slices {
  dict for {interface patterns} $interfaces {
    foreach direction {input output} {
      set ports [interface_ports $slice $patterns $direction]
      if {[llength $ports]} { dict set port_times $slice $interface $direction [interface_times $slice $ports $direction] }
    }
  }
}

foreach side {max min} { close [open $out/boundary_[side_name $side].rpt w] }
set worst {}
foreach slice $slices {
  dict for {interface patterns} $interfaces {
    foreach direction {input output} {
      set ports [interface_ports $slice $patterns $direction]
      if {![llength $ports]} continue
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -through $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        dict set worst $slice $interface $direction $side [list [format %.1f [get_property $end slack]] \
          "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
        set file $out/boundary_[side_name $side].rpt
        set channel [open $file a]
        puts $channel "==== $slice $interface [string range $direction 0 2]"
        close $channel
        report_ends [list $end] $file
      }
    }
  }
}

set columns {late early equal_max equal_min budget_max budget_min margin_max margin_min}
set table [open $out/boundary.tsv w]
puts $table [join [concat {slice interface direction clock pins} [lmap column $columns { string cat $column _ps }] \
  {setup_slack_ps hold_slack_ps setup_path hold_path}] \t]
set rows {}
dict for {slice by_interface} $port_times {
  dict for {interface by_direction} $by_interface {
    dict for {direction by_clock} $by_direction {
      set count [llength [interface_ports $slice [dict get $interfaces $interface] $direction]]
      dict for {clock values} $by_clock {
        set row [list $slice $interface [string range $direction 0 2] $clock $count]
        foreach column $columns {
          lappend row [expr {[dict exists $values $column] ? [ps [dict get $values $column]] : "-"}]
        }
        foreach field {0 1} {
          foreach side {max min} {
            set found [dict exists $worst $slice $interface $direction $side]
            lappend row [expr {$found ? [lindex [dict get $worst $slice $interface $direction $side] $field] : "-"}]
          }
        }
        puts $table [join $row \t]
        lappend rows $row
      }
    }
  }
}
close $table

puts "slice interfaces (ps; inputs: arrival at the port, outputs: required time there, both against the slice's mean register clock)"
set line "  %-10s %-10s %-3s %-8s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s"
puts [format $line slice interface dir clock late early eq_max eq_min sdc_max sdc_min mrg_max mrg_min setup hold]
foreach row $rows { puts [format $line {*}[lrange $row 0 3] {*}[lrange $row 5 14]] }
puts "boundary table in $out/boundary.tsv, worst path of each interface in $out/boundary_setup.rpt and $out/boundary_hold.rpt"

# VERDICT
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $label: [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS $label"
