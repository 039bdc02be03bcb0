# ROUTED ECO
# Repairs what the routed database still misses at sign-off: slew with a
# margin, then setup and hold, with the wires of the changed nets routed
# again. ECO_FROM names the database read and ECO_TO the stage written.
# ECO_PARASITICS chooses where the untouched nets' parasitics come from:
#   global_route  the global routes (the first round, on the router's output)
#   extracted     the SPEF that scripts/eco_extract.tcl wrote from the
#                 routed wires, read for each corner (the rounds after)
# Nets that the repair changes are estimated from their global routes in
# the first round and from placement in the rounds after. ECO_DELAY_CELLS=1
# adds delay cells where the hold repair leaves an endpoint.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 5_route.sdc
source [file join [file dirname [info script]] read_extracted.tcl]
oqe_check_block_views
set block [ord::get_db_block]
set eco_to $::env(ECO_TO)
set eco_parasitics $::env(ECO_PARASITICS)
if { $eco_parasitics ni {global_route extracted} } {
  error "eco: ECO_PARASITICS must be global_route or extracted, not '$eco_parasitics'"
}

proc oqe_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc oqe_locations { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# REPAIR
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
if { $eco_parasitics == "global_route" } {
  estimate_parasitics -global_routing
} else {
  # The first round's incremental routes leave some nets' guides short of
  # a pin (RSZ-0074 on estimate), so changed nets are estimated from
  # placement here.
  estimate_parasitics -placement
  # scripts/eco_extract.tcl wrote the SPEF in a session of its own.
  oqe_read_extracted $::env(RESULTS_DIR)/${eco_to}_before.spef
  puts "eco: extracted parasitics read for corners [sta::scenes]"
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
report_worst_slack -max
set pins_before [oqe_net_pins $block]
set places_before [oqe_locations $block]
# ECO_SETUP_MARGIN (ps, 10 unless the level's config sets it) covers what
# the level's estimate here misses against sign-off and flat timing.
set setup_margin 10
if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
puts "eco: setup margin $setup_margin ps"
# On a routed database repair_timing builds each net's tree from the global
# router's routes. For some nets that tree misses pins that the route does
# reach (RSZ-0074 on u_spine/u_window/net4169 in the engine's third round
# of release-5: its guides cover every pin, and a full global route in the
# session gave the same), and the command stops; setting the net dont_touch
# did not keep the repair off it. The named net's wire is then taken out,
# so that the database no longer counts as routed and the repair, run
# again, builds its trees from placement as the rounds before it did; the
# net is routed again with the changed ones.
set ::oqe_unwired {}
proc oqe_repair { args } {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt <= 20} {incr attempt} {
    # The error names only its code; the net stands in the logged line.
    utl::teeStringBegin
    set failed [catch { {*}$args } message]
    set logged [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![string match *RSZ-0074* $message] } {
      error $message
    }
    if { ![regexp {Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $logged -> name] } {
      error "eco: RSZ-0074 without a net name in the log: $message"
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: RSZ-0074 names net $name, which the database does not hold"
    }
    if { $name in $::oqe_unwired } {
      error "eco: RSZ-0074 again on net $name after its wire was taken out: $message"
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend ::oqe_unwired $name
    est::set_parasitics_src placement
    puts "eco: RSZ-0074 in '$args' on net $name; its wire is taken out and the repair runs again\
      on trees from placement"
  }
  error "eco: '$args' stopped on RSZ-0074 more than 20 times"
}
oqe_repair repair_design -slew_margin 10 -cap_margin 10
oqe_repair repair_timing -setup -setup_margin $setup_margin
oqe_repair repair_timing -hold -hold_margin 10
# ECO_DELAY_CELLS=1 (the last round): delay cells in front of the endpoints
# that the hold repair left under the margin (scripts/eco_delay_cells.tcl).
if { [env_var_equals ECO_DELAY_CELLS 1] } {
  source [file join [file dirname [info script]] eco_delay_cells.tcl]
  set left [oqe_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} 10 10 4]
  report_worst_slack -min
}

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only those move and few wires are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $places_before $name] &&
       [dict get $places_before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place while legalizing"
check_placement -verbose

# WIRES
# Every net whose pins changed, or whose cells moved or changed size, loses
# its wire and is routed again.
set places_after [oqe_locations $block]
set moved [dict create]
dict for {name place} $places_after {
  if { ![dict exists $places_before $name] || [dict get $places_before $name] != $place } {
    dict set moved $name 1
  }
}
# The wires of cells next to a moved one can leave it no pin access
# (DRT-1231), so every net of a cell within 2 um of a moved cell goes too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 2 * $dbu }]
set bin_size [expr { 10 * $dbu }]
set bins [dict create]
dict for {name flag} $moved {
  set box [[$block findInst $name] getBBox]
  for {set bx [expr { ([$box xMin] - $reach) / $bin_size }]} {$bx <= ([$box xMax] + $reach) / $bin_size} {incr bx} {
    for {set by [expr { ([$box yMin] - $reach) / $bin_size }]} {$by <= ([$box yMax] + $reach) / $bin_size} {incr by} {
      dict lappend bins "$bx $by" [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $moved [$inst getName]] || [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  set key "[expr { [$box xMin] / $bin_size }] [expr { [$box yMin] / $bin_size }]"
  if { ![dict exists $bins $key] } {
    continue
  }
  foreach area [dict get $bins $key] {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
      dict set moved [$inst getName] 1
      break
    }
  }
}

set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set names {}
  set touched 0
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $moved [[$iterm getInst] getName]] } {
      set touched 1
    }
  }
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] == [lsort $names] && !$touched &&
       $name ni $::oqe_unwired } {
    continue
  }
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  # The incremental global router takes only nets whose pins changed since
  # it started. A net left by a delay cell tried and taken out again was
  # missed once (no guide, left unrouted), so each net is touched.
  set iterm [lindex [$net getITerms] 0]
  if { $iterm != "" } {
    $iterm disconnect
    $iterm connect $net
  }
  incr changed
}
puts "eco: [dict size $moved] cells new, moved, resized or next to one; $changed nets to route again"
# Wires that stay in place count against the global router's capacity, so
# it reports congestion that the detailed router resolves.
global_route -end_incremental -allow_congestion

# A net without wire or guide would stay unrouted. One left by a delay cell
# tried and taken out again got no guide in the first pass (slice-final-6),
# so such nets go through the incremental router once more.
proc oqe_unguided { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] != "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      lappend nets $net
    }
  }
  return $nets
}
set unguided [oqe_unguided $block]
if { [llength $unguided] > 0 } {
  puts "eco: [llength $unguided] nets without wire or guide, routed globally again:\
    [lmap net [lrange $unguided 0 9] { $net getName }]"
  global_route -start_incremental
  foreach net $unguided {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  set unguided [oqe_unguided $block]
}
if { [llength $unguided] > 0 } {
  error "eco: [llength $unguided] nets without wire or guide: [lmap net [lrange $unguided 0 9] { $net getName }]"
}

# The flow's own router settings
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A round that changed nothing keeps the routed wires as they are.
# The router can stop on a pin that it finds no access point for
# (DRT-1231), where kept wires of neighbouring nets cover the pin's access.
# Those wires are taken out, every net with a pin on a cell within 1.5 um of
# the pin's cell, and the route runs again, up to five times. Only then
# does the round route every signal net again on the global routes' guides,
# which left shorts that the router did not clear in a dense slice.
proc oqe_free_pin { block message margin } {
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin] } {
    puts "eco: no pin named in the router's DRT-1231 message"
    return 0
  }
  set inst_name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    puts "eco: no instance $inst_name for the pin of DRT-1231"
    return 0
  }
  set reach [expr { round($margin * [$block getDbUnitsPerMicron]) }]
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $reach }]
  set y0 [expr { [$box yMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set y1 [expr { [$box yMax] + $reach }]
  set freed 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  puts "eco: DRT-1231 at $pin, $freed nets around its cell routed again"
  return $freed
}

if { $changed > 0 } {
  # The error carries only its code, so the pin is read from the log, which
  # is kept in a string as well.
  set attempts 0
  while { 1 } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -verbose 1 {*}$arguments
    } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    incr attempts
    if { $attempts <= 5 && [oqe_free_pin $block $output 1.5] > 0 } {
      continue
    }
    set rerouted 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "eco: DRT-1231 in the incremental route; $rerouted nets routed again in full"
    detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -verbose 1 {*}$arguments
    break
  }
} else {
  puts "eco: nothing changed, no detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$eco_to.odb
orfs_write_sdc $::env(RESULTS_DIR)/$eco_to.sdc
