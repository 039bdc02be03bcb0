# SCAN REORDER ON THE CLOCK TREE
# The chains were stitched by location before the tree existed. Here each
# clock's flops are ordered again by the leaf net that clocks them, so that
# neighbours in a chain share a leaf, and a lockup latch goes where a chain
# still has to pass to a leaf that the hold check cannot wait for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The placed order comes from scan_stitch.tcl's report; this script's own
# goes to scan_chains.rpt. Reading its own output, a second run of the tree
# stage took a reordered chain for the placed one, and the spine's chains
# 16 to 19 lost their scan inputs (engine-final-3, first rerun of the tree).
set stitched_path $::env(REPORTS_DIR)/scan_chains_stitched.rpt
set report_path $::env(REPORTS_DIR)/scan_chains.rpt
set latch_cell DLLx1_ASAP7_75t_R
set latch_master [[ord::get_db] findMaster $latch_cell]
if { $latch_master == "NULL" } {
  error "scan_reorder: no $latch_cell"
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# CHAINS AS STITCHED
set chains {}
set clock_of [dict create]
set members_of [dict create]
set channel [open $stitched_path]
while { [gets $channel line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  if { [lindex $fields 0] == "chain" } {
    set chain [lindex $fields 1]
    lappend chains $chain
    dict set clock_of $chain [lindex $fields 2]
    dict set members_of $chain {}
  } elseif { [llength $fields] > 0 } {
    set inst [$block findInst [lindex $fields 0]]
    if { $inst == "NULL" } {
      error "scan_reorder: [lindex $fields 0] of chain $chain is not in the design"
    }
    dict lappend members_of $chain $inst
  }
}
close $channel

set flop_clock [dict create]
dict for {chain members} $members_of {
  foreach inst $members {
    dict set flop_clock [$inst getName] [dict get $clock_of $chain]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $scan_flops != [dict size $flop_clock] } {
  error "scan_reorder: $scan_flops scan flops, [dict size $flop_clock] in $stitched_path"
}

# ENDS OF EACH CHAIN
# A chain enters on the net that feeds its first flop (the port or its input
# buffer) and leaves on the pin that its last flop drives (the port or its
# output buffer).
set entry_net [dict create]
set exit_term [dict create]
foreach chain $chains {
  set first [lindex [dict get $members_of $chain] 0]
  set net [[$first findITerm SI] getNet]
  # The first flop's scan input comes from the port, not from a flop: a
  # report that does not match the placed chains stops here.
  set driver [scan_driver $net]
  if { $driver != "" && [string match SDFH* [[[$driver getInst] getMaster] getName]] } {
    error "scan_reorder: chain $chain in $stitched_path starts at [$first getName],\
      whose scan input comes from [[$driver getInst] getName]"
  }
  dict set entry_net $chain $net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set exit [list bterm $port]
  set driver [scan_driver [$port getNet]]
  if { $driver != "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set exit [list iterm [[$driver getInst] findITerm A]]
  }
  dict set exit_term $chain $exit
}

# A first stage takes its D from a flop of another clock, or from a flop
# off the chains, straight or through buffers and inverters.
proc scan_first_stage { inst flop_clock } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "" } {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [regexp {^(SDFH|DFF)} $master] } {
      set source_clock [expr { [dict exists $flop_clock [$source getName]] ?
        [dict get $flop_clock [$source getName]] : "" }]
      return [expr { $source_clock != [dict get $flop_clock [$inst getName]] }]
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ROUTE HELPERS
proc scan_nearest { here items location_of } {
  set best 0
  set best_distance -1
  for { set i 0 } { $i < [llength $items] } { incr i } {
    set distance [scan_distance $here [dict get $location_of [lindex $items $i]]]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Shortens an open route from a fixed start by reversing sections of it.
# A finish, where given, is a fixed last point that the route must reach.
proc scan_untangle { start route location_of {finish ""} } {
  set points [list $start]
  foreach item $route {
    lappend points [dict get $location_of $item]
  }
  set last [llength $points]
  if { $finish != "" } {
    lappend points $finish
  }
  set count [llength $points]
  set improved 1
  for { set pass 0 } { $improved && $pass < 50 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $last - 2 } { incr i } {
      for { set j [expr { $i + 2 }] } { $j < $last } { incr j } {
        set a [lindex $points $i]
        set b [lindex $points [expr { $i + 1 }]]
        set c [lindex $points $j]
        set before [scan_distance $a $b]
        set after [scan_distance $a $c]
        if { $j + 1 < $count } {
          set d [lindex $points [expr { $j + 1 }]]
          set before [expr { $before + [scan_distance $c $d] }]
          set after [expr { $after + [scan_distance $b $d] }]
        }
        if { $after < $before } {
          set points [lreplace $points [expr { $i + 1 }] $j {*}[lreverse [lrange $points [expr { $i + 1 }] $j]]]
          set route [lreplace $route $i [expr { $j - 1 }] {*}[lreverse [lrange $route $i [expr { $j - 1 }]]]]
          set improved 1
        }
      }
    }
  }
  return $route
}

# LEAVES
# Each chain starts at the leaf with the earliest fast-corner arrival within
# start_radius of the scan ports, because its first flop takes the port's
# early input and every picosecond of lateness there costs a hold buffer in
# front of it. From there the chain visits the nearest leaf not yet taken
# until it is full, and the route is shortened. Inside a leaf the flops
# follow each other nearest first.
set start_radius [expr { 70 * $dbu }]
set order_of [dict create]
set clock_chains [dict create]
foreach chain $chains {
  dict lappend clock_chains [dict get $clock_of $chain] $chain
}
dict for {clock chain_list} $clock_chains {
  set leaves [dict create]
  set flop_location [dict create]
  foreach chain $chain_list {
    foreach inst [dict get $members_of $chain] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      dict set flop_location $inst [scan_location $inst]
    }
  }
  set centre [dict create]
  set early [dict create]
  set port_of [dict create]
  dict for {leaf insts} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sum_arrival 0.0
    foreach inst $insts {
      lassign [scan_location $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      set sum_arrival [expr { $sum_arrival + [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise] }]
    }
    set count [llength $insts]
    dict set centre $leaf [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    dict set early $leaf [expr { $sum_arrival / $count }]
  }

  # STARTS
  # The chains of one clock take the earliest leaves near their ports in
  # turn, before any route is drawn.
  set first_of [dict create]
  foreach chain $chain_list {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set box [$port getBBox]
    set port_location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    dict set port_of $chain $port_location
    set taken [dict values $first_of]
    set first ""
    dict for {leaf insts} $leaves {
      if { $leaf in $taken || [scan_distance $port_location [dict get $centre $leaf]] > $start_radius } {
        continue
      }
      if { $first == "" || [dict get $early $leaf] < [dict get $early $first] } {
        set first $leaf
      }
    }
    if { $first == "" } {
      set free {}
      foreach leaf [dict keys $leaves] {
        if { $leaf ni $taken } {
          lappend free $leaf
        }
      }
      set first [lindex $free [scan_nearest $port_location $free $centre]]
    }
    dict set first_of $chain $first
  }

  set total [dict size $flop_location]
  set chain_count [llength $chain_list]
  set placed 0
  foreach chain $chain_list {
    set length [expr { ($total - $placed) / $chain_count }]
    incr chain_count -1
    incr placed $length

    set port_location [dict get $port_of $chain]
    set first [dict get $first_of $chain]
    set reserved [dict values [dict remove $first_of $chain]]
    set left {}
    foreach leaf [dict keys $leaves] {
      if { $leaf != $first && $leaf ni $reserved } {
        lappend left $leaf
      }
    }
    dict unset first_of $chain

    set route [list $first]
    set taken [llength [dict get $leaves $first]]
    while { $taken < $length && [llength $left] > 0 } {
      set index [scan_nearest [dict get $centre [lindex $route end]] $left $centre]
      set leaf [lindex $left $index]
      lappend route $leaf
      incr taken [llength [dict get $leaves $leaf]]
      set left [lreplace $left $index $index]
    }
    # With OQE_SCAN_LOOPS set, the route comes back to the chain's scan
    # output, so that the chain ends beside its port.
    set finish ""
    if { [info exists ::env(OQE_SCAN_LOOPS)] && $::env(OQE_SCAN_LOOPS) } {
      set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      set finish [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    set route [list $first {*}[scan_untangle [dict get $centre $first] [lrange $route 1 end] $centre $finish]]

    set members {}
    set here $port_location
    foreach leaf $route {
      set insts [dict get $leaves $leaf]
      while { [llength $insts] > 0 && [llength $members] < $length } {
        set index [scan_nearest $here $insts $flop_location]
        set inst [lindex $insts $index]
        lappend members $inst
        set here [dict get $flop_location $inst]
        set insts [lreplace $insts $index $index]
      }
      if { [llength $insts] > 0 } {
        dict set leaves $leaf $insts
      } else {
        dict unset leaves $leaf
      }
    }

    # A chain must not end on the first stage of a synchronizer, whose
    # output goes only to its second stage.
    set tail [expr { [llength $members] - 1 }]
    while { $tail > 0 && [scan_first_stage [lindex $members end] $flop_clock] } {
      set last [lindex $members end]
      set members [linsert [lrange $members 0 end-1] $tail-1 $last]
      incr tail -1
    }
    if { [scan_first_stage [lindex $members end] $flop_clock] } {
      error "scan_reorder: chain $chain can only end on a synchronizer first stage"
    }
    dict set order_of $chain $members
  }
  if { [dict size $leaves] > 0 } {
    error "scan_reorder: flops of $clock left on no chain"
  }
}

# RESTITCH
foreach chain $chains {
  foreach inst [dict get $members_of $chain] {
    [$inst findITerm SI] disconnect
  }
  lassign [dict get $exit_term $chain] kind term
  $term disconnect
}

proc scan_output_net { inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
    $output connect $net
  }
  return $net
}

foreach chain $chains {
  set previous [dict get $entry_net $chain]
  foreach inst [dict get $order_of $chain] {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  lassign [dict get $exit_term $chain] kind term
  $term connect $previous
}

# Buffers that placement put on the old links now drive nothing.
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

# LOCKUP LATCHES
# A link between two leaves whose hold slack, with the tree as built, falls
# short of the repair's margin gets a negative-level latch clocked by the
# launching flop's leaf. It closes at the launching edge and opens half a
# cycle later, so the capturing flop sees the new bit half a cycle after
# its own edge, whatever the skew. The latch adds no shift cycle.
set margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
estimate_parasitics -placement
set latches 0
set latch_of [dict create]
foreach chain $chains {
  set members [dict get $order_of $chain]
  for { set i 1 } { $i < [llength $members] } { incr i } {
    set launch [lindex $members [expr { $i - 1 }]]
    set capture [lindex $members $i]
    set launch_clock [[$launch findITerm CLK] getNet]
    if { $launch_clock == [[$capture findITerm CLK] getNet] } {
      continue
    }
    set slack [get_property [get_pins "[$capture getName]/SI"] slack_min]
    if { ![string is double -strict $slack] || $slack >= $margin } {
      continue
    }
    set name "scan_lockup_$latches"
    set latch [odb::dbInst_create $block $latch_master $name]
    lassign [scan_location $launch] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set link [[$capture findITerm SI] getNet]
    [$capture findITerm SI] disconnect
    set latched [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect $launch_clock
    [$latch findITerm Q] connect $latched
    [$capture findITerm SI] connect $latched
    dict set latch_of [$capture getName] $name
    incr latches
  }
}
estimate_parasitics -placement

# REPORT
# One line for each flop in shift order; a second field names the lockup
# latch in front of it.
set report [open $report_path w]
foreach chain $chains {
  set members [dict get $order_of $chain]
  puts $report "chain $chain [dict get $clock_of $chain] [llength $members]"
  set links 0
  foreach inst $members {
    set name [$inst getName]
    if { [dict exists $latch_of $name] } {
      puts $report "  $name [dict get $latch_of $name]"
      incr links
    } else {
      puts $report "  $name"
    }
  }
  puts "scan_reorder: chain $chain on [dict get $clock_of $chain], [llength $members] flops, $links lockup latches"
}
close $report
puts "scan_reorder: $latches lockup latches"
