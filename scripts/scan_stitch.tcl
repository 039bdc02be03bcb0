# SCAN STITCHING BY LOCATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOCATIONS
# With every pin placed in the floorplan the flow skips this placement, so
# the flops get their locations here.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc scan_clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_is_flop { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# FLOPS BY CLOCK
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $root == "" } {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $root $inst
  dict set clock_of [$inst getName] $root
}

# A first stage takes its D from a flop of another clock, straight or through
# buffers and inverters that synthesis put between them.
proc scan_first_stage { inst clock_of } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    if { [scan_is_flop $driver] } {
      set source_clock [expr { [dict exists $clock_of [$driver getName]] ?
        [dict get $clock_of [$driver getName]] : "" }]
      return [expr { $source_clock != [dict get $clock_of [$inst getName]] }]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# CHAINS OF EACH CLOCK
# SCAN_CHAINS lists chain:clock pairs (0:ring_clk 1:core_clk ...).
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  dict lappend chains $clock $chain
}
dict for {clock members} $flops {
  if { ![dict exists $chains $clock] } {
    error "scan_stitch: [llength $members] flops on $clock and no chain for it"
  }
}

# ORDER
# Rows in alternating directions, cut into equal runs for the clock's chains,
# so that neighbouring flops are neighbours in the chain.
set row_height 5.4
# The order goes to scan_chains_stitched.rpt, which the reorder after the
# tree reads; the reorder writes the final order to scan_chains.rpt, so that
# a second run of the tree stage reads the placed order again.
set report [open $::env(REPORTS_DIR)/scan_chains_stitched.rpt w]

# With OQE_SCAN_LOOPS set, each chain of a clock takes an upright stripe of
# its flops instead, goes up the stripe's east half and comes down its west
# half, so that it ends beside its scan ports at the foot of the east edge.
set loops [expr { [info exists ::env(OQE_SCAN_LOOPS)] && $::env(OQE_SCAN_LOOPS) }]
proc scan_loop_members { insts chain_list row_height dbu } {
  set by_x {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y [$inst getName] $inst]
  }
  set by_x [lsort -integer -index 0 [lsort -dictionary -index 2 $by_x]]
  set found [dict create]
  set count [llength $by_x]
  set chain_count [llength $chain_list]
  set start 0
  foreach chain $chain_list {
    set length [expr { ($count - $start) / $chain_count }]
    incr chain_count -1
    set stripe [lrange $by_x $start [expr { $start + $length - 1 }]]
    incr start $length
    set half [expr { [llength $stripe] / 2 }]
    set members {}
    foreach {part direction} [list [lrange $stripe $half end] 1 [lrange $stripe 0 [expr { $half - 1 }]] -1] {
      set keyed {}
      foreach item $part {
        lassign $item x y name inst
        set row [expr { int($y / ($row_height * $dbu)) }]
        lappend keyed [list [expr { $direction * $row }] [expr { $row % 2 ? -$x : $x }] $name $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]] {
        lappend members [lindex $item 3]
      }
    }
    dict set found $chain $members
  }
  return $found
}

dict for {clock chain_list} $chains {
  if { ![dict exists $flops $clock] } {
    error "scan_stitch: chain on $clock but no flop on it"
  }
  if { $loops } {
    set loop_members [scan_loop_members [dict get $flops $clock] $chain_list $row_height $dbu]
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr { int($y / ($row_height * $dbu)) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]

  set count [llength $ordered]
  set chain_count [llength $chain_list]
  set start 0
  foreach chain $chain_list {
    set length [expr { ($count - $start) / $chain_count }]
    incr chain_count -1
    set members {}
    foreach item [lrange $ordered $start [expr { $start + $length - 1 }]] {
      lappend members [lindex $item 3]
    }
    incr start $length
    if { $loops } {
      set members [dict get $loop_members $chain]
    }

    # A chain must not end on the first stage of a synchronizer, whose output
    # goes only to its second stage.
    set tail [expr { [llength $members] - 1 }]
    while { $tail > 0 && [scan_first_stage [lindex $members end] $clock_of] } {
      set last [lindex $members end]
      set members [linsert [lrange $members 0 end-1] $tail-1 $last]
      incr tail -1
    }
    if { [scan_first_stage [lindex $members end] $clock_of] } {
      error "scan_stitch: chain $chain can only end on a synchronizer first stage"
    }

    # CONNECTIONS
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if { $in_port == "NULL" || $out_port == "NULL" } {
      error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$in_port getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low; drop the tie cell with its net.
    set tied [$out_port getNet]
    $out_port disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1 } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
    $out_port connect $previous

    puts $report "chain $chain $clock [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
  }
}
close $report
