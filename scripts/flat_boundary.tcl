# SLICE BOUNDARY
# The slice's interfaces, its budgets from its SDC, the mean clock arrival at
# each placed slice's registers, and the time that a placement asks of each
# slice port, shared by flat timing (scripts/flat_timing.tcl) and the flat
# slack of each cell (scripts/flat_cell_slack.tcl). Sourced after
# scripts/flat_load.tcl, which sets mode and slices.

source [file join [file dirname [info script]] slice_interfaces.tcl]

# SLICE BUDGETS
# The slice's SDC is evaluated in a child interpreter in which every
# command but the port delays does nothing, so the table can show the
# budgets that the slice is signed off against.
proc record_delay {direction args} {
  global budget
  set clock ""
  set sides {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay {}
      default { lappend values $word }
    }
  }
  if {![llength $sides]} { set sides {max min} }
  lassign $values delay ports
  foreach port $ports {
    foreach side $sides { dict set budget $direction $port $side [list $clock $delay] }
  }
}

set budget {}
set sdc_interp [interp create]
$sdc_interp eval {
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc get_ports {args} { return [concat {*}$args] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
$sdc_interp alias set_input_delay record_delay in
$sdc_interp alias set_output_delay record_delay out
set slice_sdc $::env(FLAT_PROJECT)/$::env(FLAT_CONSTRAINTS)/oqe_slice.$mode.sdc
set channel [open $slice_sdc]
$sdc_interp eval [read $channel]
close $channel
interp delete $sdc_interp

# SDC patterns take brackets literally.
proc port_budget {direction port side} {
  global budget
  if {![dict exists $budget $direction]} { return "" }
  dict for {pattern sides} [dict get $budget $direction] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    if {[string match $glob $port] && [dict exists $sides $side]} { return [dict get $sides $side] }
  }
  return ""
}

# CLOCK AT THE SLICES
# Mean arrival at each slice's registers, as the sign-off SDC measures it
# for the port budgets (midway between early and late, SRAMs left out).
set mean_arrival {}
dict for {clock pins} [::clock_arrival::latencies fakeram7_64x256] {
  foreach slice $slices {
    set times {}
    dict for {pin corners} $pins {
      if {[string match $slice/* [get_full_name $pin]]} { lappend times [lindex [dict values $corners] 0] }
    }
    if {[llength $times]} { dict set mean_arrival $slice $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
  }
}

# PORT TIMES
# A slice port has no timing node in the flat netlist, so an input is read
# at the leaf pins that it drives inside the slice (the input buffer beside
# the port) and an output at the leaf pin that drives it.

# The larger value binds for an arrival at setup and a required time at hold.
proc larger_binds {kind side} { expr {($kind eq "arrival") == ($side eq "max")} }

proc keep {times key time larger} {
  if {![dict exists $times {*}$key] || $larger == ($time > [dict get $times {*}$key])} { dict set times {*}$key $time }
  return $times
}

# {clock seconds}: the binding arrival or required time at a pin, over both
# transitions, relative to the launching edge.
proc pin_times {pin side kind times} {
  set vertex [lindex [$pin vertices] end]
  if {$kind eq "required"} { get_property $pin slack_$side }
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} continue
      set found [sta::find_clock $clock]
      if {$found eq "NULL"} continue
      set time [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
      if {abs($time) > 1e-6} continue
      set time [expr {$time - [$found time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      set times [keep $times $clock $time [larger_binds $kind $side]]
    }
    $paths finish
  }
  return $times
}

proc inner_pins {port direction} {
  set found {}
  foreach pin [get_pins -of_objects [[$port term] net]] {
    if {[get_property $pin is_hierarchical]} continue
    set pin_direction [get_property $pin direction]
    if {($direction eq "input") == ($pin_direction eq "input")} { lappend found $pin }
  }
  return $found
}

# BOUNDARY TABLE
# Inputs: the arrival at the port against the slice's mean register clock,
# which is the input delay that this placement asks of the slice's SDC.
# Outputs: the required time there against the same mean, and the output
# delay that it amounts to. The uncertainties are those of the common
# constraints. A margin below zero means that the slice's budget does not
# cover this placement.
set uncertainty [dict create max 30e-12 min 8e-12]

proc interface_ports {slice patterns direction} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_pins -quiet $slice/$pattern] {
      if {[get_property $port direction] eq $direction} { lappend ports $port }
    }
  }
  return $ports
}

# {clock {column seconds}}: for each clock the binding times over the ports
# of one interface, and the budget of the port with the least margin.
proc interface_times {slice ports direction} {
  global mean_arrival uncertainty
  set kind [expr {$direction eq "input" ? "arrival" : "required"}]
  set times {}
  foreach port $ports {
    set name [string range [get_full_name $port] [string length $slice/] end]
    set port_times {}
    foreach side {max min} {
      set per_clock {}
      foreach pin [inner_pins $port $direction] { set per_clock [pin_times $pin $side $kind $per_clock] }
      dict for {clock time} $per_clock {
        if {![dict exists $mean_arrival $slice $clock]} continue
        set time [expr {$time - [dict get $mean_arrival $slice $clock]}]
        set period [[sta::find_clock $clock] period]
        if {$direction eq "input"} {
          set equal $time
        } elseif {$side eq "max"} {
          set equal [expr {$period - [dict get $uncertainty max] - $time}]
        } else {
          set equal [expr {[dict get $uncertainty min] - $time}]
        }
        dict set port_times $clock [expr {$side eq "max" ? "late" : "early"}] $time
        dict set port_times $clock equal_$side $equal
        set sdc [port_budget [expr {$direction eq "input" ? "in" : "out"}] $name $side]
        if {$sdc ne ""} {
          set value [expr {[lindex $sdc 1] * 1e-12}]
          dict set port_times $clock budget_$side $value
          dict set port_times $clock margin_$side [expr {$side eq "max" ? $value - $equal : $equal - $value}]
        }
      }
    }
    dict for {clock values} $port_times {
      set binding [list late [larger_binds $kind max] early [larger_binds $kind min] equal_max 1 equal_min 0]
      foreach {column larger} $binding {
        if {[dict exists $values $column]} { set times [keep $times [list $clock $column] [dict get $values $column] $larger] }
      }
      foreach side {max min} {
        if {![dict exists $values margin_$side]} continue
        set margin [dict get $values margin_$side]
        if {![dict exists $times $clock margin_$side] || $margin < [dict get $times $clock margin_$side]} {
          dict set times $clock margin_$side $margin
          dict set times $clock budget_$side [dict get $values budget_$side]
        }
      }
    }
  }
  return $times
}

