# ENGINE CLOCK TREE
# The builder alone hangs the slice pins and the spine's flops on separate
# trees and balances its gated branches coarsely, which spread the core clock
# over 140 ps across both levels. Here the trunk, the branches to the rows of
# slice pins and the spine's taps are laid by hand, and the builder grows only
# the leaves below the taps.
#
# The flow sources this file twice, as PRE_CTS_TCL and as POST_CTS_TCL, and
# it runs the slice's hook of clock_tree.mk at each place. The builder stops
# with CTS-0065 when it is run a second time in one session, so the leaves
# are left to the flow's own call (CTS_ARGS) and balanced afterwards.

# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are declared global.
global block dbu buffer_master row_ys slice_windows engine_clock_groups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell $::env(CTS_BUF_LIST)
set buffer_master [[ord::get_db] findMaster $buffer_cell]

proc um {value} { return [expr {double($value) / $::dbu}] }

# A buffer at (x, y) driven from net, whose output net it returns. Nets and
# instances never share a name, because a SPEF reader then takes the
# buffer's pins for nodes of its net.
proc add_stage {name net x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $::block ${name}_output]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# PLACEMENT HELPERS
proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [um [expr {$sx / $count}]] [um [expr {$sy / $count}]]]
}

proc pin_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [um $y]
}

proc nearest_row {iterm} {
  set y [pin_y $iterm]
  set best ""
  foreach row_y $::row_ys {
    if { $best eq "" || abs($row_y - $y) < abs($best - $y) } {
      set best $row_y
    }
  }
  return $best
}

# ARRIVALS
# Midway between the early and the late derated path, as the clock checks
# count it.
proc corner_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [lindex [$path tag] 1] eq $corner && [string match "*(clock*" [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    error "engine_clock_tree: no $corner clock arrival at $pin"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Register clock pins below a net, through buffers and clock gates.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [string match BUF* $name] || [string match ICG* $name] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    } elseif { [$iterm isClocked] } {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# A group's arrival at one corner: the mean over its registers, and for slice
# pins the pin arrival plus the middle of the slice's window at that corner.
proc group_arrival {group corner} {
  lassign $group kind feeder members
  set times {}
  if { $kind eq "slice" } {
    foreach iterm $members {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend times [expr {[corner_arrival $pin $corner] + [dict get $::slice_windows $corner middle]}]
    }
  } else {
    set net [[[$::block findInst $feeder] findITerm Y] getNet]
    foreach pin [registers_below $net] {
      lappend times [corner_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# AFTER THE BUILDER
# The groups were left by the first pass.
if { [info exists engine_clock_groups] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set corners $::env(CORNERS)
  set balance_corner [lindex $corners 0]

  # DELAY BUFFERS
  # Every group is brought to the latest one at the slow corner, one buffer
  # at a time in front of its feeder, to within one buffer delay. A group
  # that lags by less gets none: its buffer would overshoot and raise the
  # target for all, which ratcheted the tree of engine-final-3 up by 146 ps
  # in 33 rounds.
  set delays [dict create]
  set balanced 0
  for {set round 0} {$round < 40 && !$balanced} {incr round} {
    set arrivals [lmap group $engine_clock_groups { group_arrival $group $balance_corner }]
    set target [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach group $engine_clock_groups arrival $arrivals {
      set feeder [lindex $group 1]
      set step [expr {[corner_arrival $feeder/Y $balance_corner] - [corner_arrival $feeder/A $balance_corner]}]
      if { $target - $arrival <= $step } {
        continue
      }
      dict incr delays $feeder
      set name ${feeder}_delay_[dict get $delays $feeder]
      lassign [[$block findInst $feeder] getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $feeder/A] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_output
      incr added
    }
    set balanced [expr {$added == 0}]
    estimate_parasitics -placement
  }
  if { !$balanced } {
    error "engine_clock_tree: groups not balanced after $round rounds of delay buffers"
  }

  # REPORT
  set report [open $::env(REPORTS_DIR)/engine_clock_tree.rpt w]
  foreach group $engine_clock_groups {
    lassign $group kind feeder members
    set count [expr {[dict exists $delays $feeder] ? [dict get $delays $feeder] : 0}]
    set line [format "%-5s %-20s %4d sinks, %2d delay buffers" $kind $feeder [llength $members] $count]
    foreach corner $corners {
      append line [format ", %s %.1f ps" $corner [expr {[group_arrival $group $corner] * 1e12}]]
    }
    puts $report $line
    puts "engine_clock_tree: $line"
  }
  close $report
  unset engine_clock_groups

  source $::env(OQE_POST_CTS_TCL)
  return
}

# BEFORE THE BUILDER
source $::env(OQE_PRE_CTS_TCL)
set tap_sinks 300
set trunk_step 70.0

# SLICE CLOCK WINDOW
# Each view gives the earliest and the latest sink behind the slice's clock
# pin (min and max clock tree path).
set slice_windows [dict create]
foreach {corner view} [list slow $::env(OQE_SLICE_SLOW_LIB) fast $::env(OQE_SLICE_FAST_LIB)] {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  if { $start < 0 } {
    error "engine_clock_tree: no core_clk pin in $view"
  }
  set window {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $side]
    if { ![regexp -start $start $pattern $text -> value] } {
      error "engine_clock_tree: no ${side}_clock_tree_path for core_clk in $view"
    }
    lappend window [expr {$value * 1e-12}]
  }
  dict set slice_windows $corner middle [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
  puts [format "engine_clock_tree: %s slice window %.1f to %.1f ps behind its pin" $corner \
    [expr {[lindex $window 0] * 1e12}] [expr {[lindex $window 1] * 1e12}]]
}

# SINKS ON THE PORT NET
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set slice_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    lappend slice_pins $iterm
  } elseif { [string match ICG* [$master getName]] } {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
if { [llength $slice_pins] == 0 } {
  error "engine_clock_tree: no slice pin on core_clk"
}
puts "engine_clock_tree: [llength $slice_pins] slice pins, [llength $gate_pins] clock gates,\
  [llength $flop_pins] flops on core_clk"

# ROWS OF SLICE PINS
# Slices side by side across the spine share a row, and each row gets one
# branch end on the spine's centre line.
set rows [dict create]
foreach iterm $slice_pins {
  dict lappend rows [format %.1f [pin_y $iterm]] $iterm
}
set spine_x [lindex [centroid $slice_pins] 0]
set row_ys [lsort -real [dict keys $rows]]
set centre_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]

# TRUNK
# Straight up the centre line from the port, with a repeater at most every
# trunk_step um.
lassign [$port getFirstPinLocation] found port_x port_y
set root_y [expr {max([um $port_y], [um [[$block getCoreArea] yMin]]) + 1.0}]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set net [add_stage clock_root $clock_net $spine_x $root_y]
set trunk_length [expr {$centre_y - $root_y}]
set repeaters [expr {int(ceil($trunk_length / $trunk_step)) - 1}]
for {set i 1} {$i <= $repeaters} {incr i} {
  set net [add_stage clock_trunk_$i $net $spine_x [expr {$root_y + $trunk_length * $i / ($repeaters + 1)}]]
}
set net [add_stage clock_centre $net $spine_x $centre_y]

# BRANCHES
# Every branch has the length of the longest and as many repeaters, so that
# each row of slice pins sees one delay at every corner.
set branch_length 0.0
foreach row_y $row_ys {
  set branch_length [expr {max($branch_length, abs($row_y - $centre_y))}]
}
set repeaters [expr {max(0, int(ceil($branch_length / $trunk_step)) - 1)}]
set row_nets [dict create]
set index 0
foreach row_y $row_ys {
  set branch [add_stage clock_branch_$index $net $spine_x $centre_y]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set y [expr {$centre_y + ($row_y - $centre_y) * $i / ($repeaters + 1)}]
    set branch [add_stage clock_branch_${index}_$i $branch $spine_x $y]
  }
  dict set row_nets $row_y [add_stage clock_row_$index $branch $spine_x $row_y]
  incr index
}

# GROUPS
# Each group hangs from its row's net through a feeder buffer at the row
# end, which later takes the delay buffers. The slice pins of a row are one
# group. The spine's sinks go to the nearest row and are cut by height into
# taps of at most tap_sinks, clock gates apart from flops, because a gate's
# flops arrive a gate delay after its clock pin.
set engine_clock_groups {}
set index 0
dict for {row_y iterms} $rows {
  set feeder_net [add_stage clock_slice_feeder_$index [dict get $row_nets $row_y] $spine_x $row_y]
  foreach iterm $iterms {
    $iterm connect $feeder_net
  }
  lappend engine_clock_groups [list slice clock_slice_feeder_$index $iterms]
  incr index
}

set tap_nets {}
set index 0
foreach {kind pins} [list gates $gate_pins flops $flop_pins] {
  set by_row [dict create]
  foreach iterm $pins {
    dict lappend by_row [nearest_row $iterm] $iterm
  }
  dict for {row_y iterms} $by_row {
    set iterms [lmap pair [lsort -real -index 0 [lmap iterm $iterms { list [pin_y $iterm] $iterm }]] { lindex $pair 1 }]
    set count [llength $iterms]
    set taps [expr {int(ceil(double($count) / $tap_sinks))}]
    for {set t 0} {$t < $taps} {incr t} {
      set members [lrange $iterms [expr {$count * $t / $taps}] [expr {$count * ($t + 1) / $taps - 1}]]
      set feeder_net [add_stage clock_tap_feeder_$index [dict get $row_nets $row_y] $spine_x $row_y]
      lassign [centroid $members] x y
      set tap_net [add_stage clock_tap_$index $feeder_net $x $y]
      foreach iterm $members {
        $iterm connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      lappend engine_clock_groups [list $kind clock_tap_feeder_$index $members]
      incr index
    }
  }
}

# LEAVES
# The flow's call of the builder grows a tree below each tap, below every
# clock gate of the spine and for ring_clk. It balances each net on its own,
# which the delay buffers make up for afterwards. Net names go in as one
# string, because the builder does not read Tcl's braces. The builder's
# double-spacing rule on root nets is left off: with a root net below each
# of the window's 128 clock gates, global routing counted 214 tracks of use
# against 23 in the gcells where eight of them met, and did not converge
# (engine-final-3, engine routing record).
set gated_nets {}
foreach iterm $gate_pins {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if { $gated ne "NULL" } {
    lappend gated_nets [$gated getName]
  }
}
set ::env(CTS_ARGS) "-clk_nets {[join [concat $tap_nets $gated_nets ring_clk]]} -buf_list $buffer_cell\
  -sink_clustering_enable -repair_clock_nets -apply_ndr none"
puts "engine_clock_tree: [llength $engine_clock_groups] groups, [llength $tap_nets] taps,\
  [llength $gated_nets] gated nets for the builder"
