# SLICE CONTEXTS ON THE PLACED ENGINE
# What each of the four placed slices is asked at its ports, with ideal
# clocks and placement parasitics: the latest and earliest arrival at each
# input, and for each output the external delay that the required times at
# the pin amount to. The budget of each interface adds the clock term of the
# skew budget (the spine's register up to 50 ps late or early against the
# slice's mean arrival) to the worst placement, maxima rounded up and minima
# down to 5 ps. Pins without a constraint (slice_id, scan_enable, test_mode)
# are left out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set clock_term 50.0
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set setup_uncertainty 30.0
set hold_uncertainty 8.0
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
source [file join [file dirname [info script]] slice_interfaces.tcl]

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e6} }
proc round_up {value} { expr {int(ceil($value / 5.0)) * 5} }
proc round_down {value} { expr {int(floor($value / 5.0)) * 5} }

# WORST OVER PINS AND PLACEMENTS
# Inputs: the arrival itself. Outputs: the external delay, setup from the
# required time less the period and the engine's uncertainty, hold from the
# hold requirement less the engine's hold uncertainty.
set table [open $::env(REPORTS_DIR)/placed_contexts.tsv w]
puts $table "interface\tdirection\tslice\tpins\tasked_max_ps\tasked_min_ps"
set worst {}
foreach {name patterns} $interfaces {
  foreach slice $slices {
    set asked {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set setup_slack [get_property $pin slack_max]
        set hold_slack [get_property $pin slack_min]
        if {![finite $late] || ![finite $setup_slack] || ![finite $hold_slack]} continue
        if {[get_property $pin direction] eq "input"} {
          set direction in
          set asked_max $late
          set asked_min $early
        } else {
          set direction out
          set period [expr {$name eq "ring" || [string match {*scan_out\[0\]} [get_full_name $pin]] ? $ring_period : $core_period}]
          set asked_max [expr {$period - $setup_uncertainty - ($late + $setup_slack)}]
          set asked_min [expr {-($early - $hold_slack - $hold_uncertainty)}]
        }
        if {[dict exists $asked $direction]} {
          lassign [dict get $asked $direction] count high low
          dict set asked $direction [list [incr count] [expr {max($high, $asked_max)}] [expr {min($low, $asked_min)}]]
        } else {
          dict set asked $direction [list 1 $asked_max $asked_min]
        }
      }
    }
    dict for {direction values} $asked {
      lassign $values count high low
      puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f" $name $direction $slice $count $high $low]
      set key [list $name $direction]
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] old_high high_slice old_low low_slice
        if {$high > $old_high} { set old_high $high; set high_slice $slice }
        if {$low < $old_low} { set old_low $low; set low_slice $slice }
        dict set worst $key [list $old_high $high_slice $old_low $low_slice]
      } else {
        dict set worst $key [list $high $slice $low $slice]
      }
    }
  }
}
close $table

# BUDGETS
set summary [open $::env(REPORTS_DIR)/placed_contexts.rpt w]
set line [format "%-11s %-4s %16s %16s %8s %8s" interface dir "asked -max" "asked -min" "-max" "-min"]
puts $summary $line
puts $line
dict for {key values} $worst {
  lassign $key name direction
  lassign $values high high_slice low low_slice
  set line [format "%-11s %-4s %8.1f %-7s %8.1f %-7s %8d %8d" $name $direction $high [string range $high_slice 8 end] \
    $low [string range $low_slice 8 end] [round_up [expr {$high + $clock_term}]] [round_down [expr {$low - $clock_term}]]]
  puts $summary $line
  puts $line
}
close $summary
