# LEAKAGE RECOVERY BY THRESHOLD-VOLTAGE SWAP
# Swaps data-path cells of a routed level to a higher threshold
# voltage of the same size and footprint, where the timing does not need the
# fast cell. Nothing is added, removed or moved, and no wire changes: only
# the master of a cell, between twins whose outlines, pins and blockages are
# the same (checked below before any swap).
#
# Every session starts from the level's final database
# (start.odb in this variant's results), reads one corner's libraries, the
# level's extraction and one mode's SDC, as the sign-off command does for
# each corner and mode, and records each cell's slack before any swap. One
# corner a session, because the SDC's port budgets count from the clock pin
# whose arrival lies nearest the mean over the corners loaded: with both
# corners loaded the engine's worst path at SS read 43.7 ps against the
# sign-off's 49.8. Setup is judged at SS (the slow corner), hold at FF (the
# fast corner). The steps, in the order that make runs them:
#   swap   functional mode at SS: chooses the swaps, one cell at a time,
#          and writes them to the list VT_SWAP_OUT;
#   prune  functional mode at SS again (the swap step judges each swap on
#          a timing graph updated after every swap, a prune on one built
#          anew), shift mode at SS, then each mode at FF: applies the list
#          VT_SWAP_IN, takes back each swap that breaks a rule there, and
#          writes the rest to VT_SWAP_OUT;
#   check  each mode at each corner: applies the last list and fails on
#          any broken rule; the last check (VT_SWAP_WRITE=1) writes the
#          database (6_1_fill.odb) for the flow's final report and merge.
# The extraction of the start database stays valid for the swapped one,
# since no wire changes.
#
# Inputs: CORNERS (slow or fast, one of them), VT_SWAP_STEP, VT_SWAP_MODE
# (func or shift), VT_SWAP_SDC (the mode's SDC in the results folder),
# VT_SWAP_IN and VT_SWAP_OUT (swap lists in the results folder) and, at the
# engine, VT_SWAP_FLAT (flat timing's slack of each cell at SS in this mode,
# from scripts/flat_cell_slack.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(VT_SWAP_STEP)
set mode $::env(VT_SWAP_MODE)
set vt_corner $::env(CORNERS)
if { $step ni {swap prune check} } { error "vt_swap: VT_SWAP_STEP $step: swap, prune or check" }
if { $mode ni {func shift} } { error "vt_swap: VT_SWAP_MODE $mode: func or shift" }
if { $vt_corner ni {slow fast} } { error "vt_swap: CORNERS must name one corner, slow or fast, not {$vt_corner}" }
if { $step eq "swap" && ($mode ne "func" || $vt_corner ne "slow") } {
  error "vt_swap: the swaps are chosen in the functional mode at the slow corner"
}
set side [expr { $vt_corner eq "slow" ? "max" : "min" }]
source [file join [file dirname [info script]] read_extracted.tcl]
source [file join [file dirname [info script]] vt_footprint.tcl]
# As the sign-off command reads a level: the parasitics before the SDC,
# whose port budgets count from the registers' mean clock arrival, and again
# after it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/start.odb
oqe_check_block_views
oqe_read_extracted $::env(RESULTS_DIR)/start.spef
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(VT_SWAP_SDC)
oqe_read_extracted $::env(RESULTS_DIR)/start.spef
oqe_check_annotation 5
# As the sign-off command times: propagated clocks, on-chip variation with
# the SDC's derates and uncertainty, recovery, removal and gated-clock
# checks.
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

# FLOORS
# Setup slack at SS that every path through a swapped cell keeps, in ps, by
# level and mode. The floor is 20 ps, or 1.5 ps under release 1.1's signed-off worst
# setup of that level and mode at SS where that is higher: release 1.2 may
# lose at most 2 ps of any worst slack, and 0.5 ps is left for the
# difference between this session and the sign-off's own timer. Release
# 1.1's figures: slice func +15.2 and shift +775.1 ps (signoff-slice-16),
# engine func +49.8 and shift +757.3 ps (signoff-engine-19).
set setup_floors {
  oqe_slice  {func 20.0 shift 773.6}
  oqe_engine {func 48.3 shift 755.8}
}
set floor [dict get $setup_floors $design $mode]
# The prune steps keep VT_SWAP_PRUNE_GUARD ps (none unless set) above the
# floor, since the check's timing graph, built anew, read paths of the
# engine of release-9 0.1 ps below what the prune had read.
if { $step eq "prune" && [info exists ::env(VT_SWAP_PRUNE_GUARD)] && $::env(VT_SWAP_PRUNE_GUARD) ne "" } {
  set floor [expr { $floor + $::env(VT_SWAP_PRUNE_GUARD) }]
}

# A slice cell on a path to or from one of the slice's ports is kept to 100
# ps: the slice alone times those paths against its budgets, while flat
# timing read the worst of them 6.8 ps under the slice's own figure
# (u_slice_nw scan_in[2], 23.3 against 16.5 ps, flat-routed-12) and the
# engine's sign-off reads them through the slice's timing model. 100 ps
# keeps both far from their floors. The engine has no such rule: its paths
# to and from the slices are judged by flat timing instead (below).
set interface_floors {oqe_slice 100.0}

# Hold at FF: a swapped cell's paths, and those of the cells that drive it
# or that it drives, keep at least 15 ps, or else lose nothing. A higher
# threshold voltage makes a cell slower, so its own paths only gain; its
# neighbours' paths can lose a little through its input capacitance and
# its slower output transition, which sets a register's hold requirement
# and the transition of a load's output. 15 ps lies above release 1.1's
# worst hold at FF at both levels (slice +4.8, engine +10.3 ps), which
# therefore cannot fall; 20 ps took back 219 of the engine's 3,673 swaps
# for losses of 0.1 to 0.3 ps.
set hold_floor 15.0

# Flat timing at the engine: a spine cell's slack in flat timing, less what
# the engine's own session reads for it before any swap, is added to the
# session's slack while swapping, and the sum must keep 20 ps in the
# functional mode and the shift floor in shift (flat-routed-12: func +16.5
# and shift +757.3 ps).
set flat_floors {func 20.0 shift 755.8}

# Slice budgets at the engine: each slice pin may lose no more here than the
# margin that it leaves in its -max budget in flat timing (pin_margin.tsv
# beside the flat table), less 2 ps, so that every placement stays within
# the slice's budgets. An input pin loses what its latest arrival gains, an
# output pin what its earliest required time loses, over both transitions,
# as the budget check reads them; the spine's delay to an input pin, or
# from an output pin, is the same in this session as in flat timing. The
# pin's slack would not do: the slice's view gives another setup time to
# each transition, and the engine's first ECO to judge slack there gained
# 96 ps of arrival at u_slice_nw query_steps[1] for 71 ps of slack. With the flat
# floor alone, the first engine ECO put 7 placements over budget (the query
# inputs of u_slice_nw asked 508.9 ps against 460): the slices' own paths
# had the slack that the spine's swaps took. Holding each swapped cell's
# own loss within the least margin of the pins that it reaches left 2
# placements over (465.7 ps): a cell's loss on its worst path is not what
# its slower transition adds on another branch.
set budget_guard 2.0

if { $side eq "max" } {
  puts [format "vt_swap: %s %s in %s mode at the slow corner: setup floor %.1f ps" $design $step $mode $floor]
} else {
  puts [format "vt_swap: %s %s in %s mode at the fast corner: hold floor %.1f ps" $design $step $mode $hold_floor]
}

# CELLS
proc vt_of { name } {
  if { [regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt] } {
    return [list $base $vt]
  }
  return {}
}

# What a cell is, in the order tested: a macro (an SRAM or a slice), a physical cell
# (tap, filler, decap), a register or latch, a clock gate, a cell with a pin
# on a clock network (the tree's buffers and inverters), a hold buffer (the
# flow's hold repair and the ECO's delay cells), a tie cell, or other logic.
proc kind_of { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } { return macro }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } { return physical }
  if { [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $name] } { return register }
  if { [regexp {^ICG} $name] } { return clock }
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]]] {
    if { [sta::is_clock $pin] } { return clock }
  }
  if { [regexp {(^|/)(hold\d+|eco_delay_\d+)$} [$inst getName]] } { return hold }
  if { [regexp {^TIE} $name] } { return tie }
  return logic
}

# Only data-path cells are swapped. The clock tree is frozen. Registers and
# latches are kept because their clock pins load the tree: a swap changes a
# register's clock-pin capacitance by about 3% (SDFHx1 0.4915 fF in LVT,
# 0.4766 fF in RVT at TT), and with it the clock insertion and skew that the
# release keeps unchanged. SRAMs and physical cells have no twin to swap to.
set swappable_kinds {logic hold tie}

# Twins in order of preference: the highest threshold voltage first, since
# RVT leaks about a fortieth of SLVT at SS and LVT about a sixth.
set higher { SL {R L} L {R} R {} }

# Slack of a cell: the worst over its output pins, in ps (a cell without a
# timed output counts as unconstrained).
proc cell_slack { inst side } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_$side]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# A cell's neighbours across its nets: with own isInputSignal and other
# isOutputSignal, the cells that drive its inputs; the other way round, the
# cells that it drives. A swap slows the cell's output transition, and the
# timer gives a load's output the worst transition over all its inputs, so
# paths through a load from its other inputs slow down too.
proc neighbours { inst own other } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm $own] } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" } { continue }
    foreach far [$net getITerms] {
      if { [$far $other] && [$far getInst] ne $inst } {
        lappend found [$far getInst]
      }
    }
  }
  return [lsort -unique $found]
}
proc drivers_of { inst } { neighbours $inst isInputSignal isOutputSignal }
proc loads_of { inst } { neighbours $inst isOutputSignal isInputSignal }

set insts [$block getInsts]
set kinds [dict create]
set candidates {}
foreach inst $insts {
  set kind [kind_of $inst]
  dict set kinds [$inst getName] $kind
  if { $kind in $swappable_kinds && [vt_of [[$inst getMaster] getName]] ne "" } {
    lappend candidates $inst
  }
}
puts "vt_swap: [llength $insts] cells, [llength $candidates] data-path cells with a threshold voltage"

# Twins and their footprints: a pair is used only where the outlines, site,
# pins and blockages are the same; any pair that differs stops the ECO.
set twins [dict create]
set compared 0
foreach inst $candidates {
  set master [$inst getMaster]
  lassign [vt_of [$master getName]] base vt
  if { [dict exists $twins [$master getName]] } { continue }
  set options {}
  foreach target [dict get $higher $vt] {
    set twin [$db findMaster ${base}_ASAP7_75t_$target]
    if { $twin == "NULL" } { continue }
    set difference [oqe_footprint_difference $master $twin]
    incr compared
    if { $difference ne "" } {
      error "vt_swap: [$master getName] and [$twin getName]: $difference"
    }
    lappend options [$twin getName]
  }
  dict set twins [$master getName] $options
}
puts "vt_swap: $compared pairs of twins compared, outlines, sites, pins and blockages the same in each"

# Interface cells of the slice
set interface [dict create]
if { [dict exists $interface_floors $design] } {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set inputs [lmap port [all_inputs] { expr { [get_full_name $port] in $clock_sources ? [continue] : $port } }]
  foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
    dict set interface [get_full_name $cell] 1
  }
  puts "vt_swap: [dict size $interface] cells on paths to or from the ports, kept to [dict get $interface_floors $design] ps"
}

# Flat timing's slack of the spine's cells
set flat_offset [dict create]
proc read_flat { file } {
  set slacks [dict create]
  set channel [open $file]
  set header [gets $channel]
  if { $header ne "scope\tinstance\tslack_ps\tbudget_margin_ps" } { error "vt_swap: $file: header '$header'" }
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] scope name slack margin
    foreach value [list $slack $margin] {
      if { $value ne "none" && ![string is double -strict $value] } { error "vt_swap: $file: unparsed line '$line'" }
    }
    if { $scope eq "spine" } { dict set slacks $name $slack }
  }
  close $channel
  if { [dict size $slacks] == 0 } { error "vt_swap: $file holds no spine cell" }
  return $slacks
}

# Each slice pin's budget margin, its time before any swap, and the
# data-path cells on paths to it (an input) or from it (an output)
set pin_margin [dict create]
set pin_before [dict create]
set pin_direction [dict create]
set cell_pins [dict create]

# The latest arrival at an input pin, the earliest required time at an
# output pin, over both transitions, in ps
proc pin_time { name } {
  global pin_direction
  set pin [get_pins $name]
  if { [dict get $pin_direction $name] eq "input" } {
    return [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
  }
  set required {}
  foreach transition {rise fall} {
    set arrival [get_property $pin arrival_max_$transition]
    set slack [get_property $pin slack_max_$transition]
    if { [string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6 } {
      lappend required [expr { $arrival + $slack }]
    }
  }
  if { [llength $required] == 0 } { return "" }
  return [tcl::mathfunc::min {*}$required]
}

# What a pin has lost since the start, in ps
proc pin_loss { name } {
  global pin_direction pin_before
  set now [pin_time $name]
  set before [dict get $pin_before $name]
  if { $now eq "" || $before eq "" } { return 0.0 }
  if { [dict get $pin_direction $name] eq "input" } { return [expr { $now - $before }] }
  return [expr { $before - $now }]
}

proc read_pin_margins { file } {
  global pin_margin pin_before pin_direction cell_pins
  set channel [open $file]
  set header [gets $channel]
  if { $header ne "pin\tdirection\tmargin_ps" } { error "vt_swap: $file: header '$header'" }
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] name direction margin
    if { $direction ni {input output} || ![string is double -strict $margin] } {
      error "vt_swap: $file: unparsed line '$line'"
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } { error "vt_swap: $file: no pin $name here" }
    dict set pin_margin $name $margin
    dict set pin_direction $name $direction
    dict set pin_before $name [pin_time $name]
    if { $direction eq "input" } {
      set cone [get_fanin -to $pin -flat -only_cells]
    } else {
      set cone [get_fanout -from $pin -flat -only_cells]
    }
    foreach cell $cone { dict lappend cell_pins [get_full_name $cell] $name }
  }
  close $channel
  if { [dict size $pin_margin] == 0 } { error "vt_swap: $file holds no pin" }
}

# BEFORE ANY SWAP
set before [dict create]
foreach inst $insts {
  set name [$inst getName]
  if { [dict get $kinds $name] in {physical macro} } { continue }
  dict set before $name [cell_slack $inst $side]
}
set side_name [expr { $side eq "max" ? "setup" : "hold" }]
# The worst slack from a search of the path ends: after many swaps the
# timer's running worst slack has read a whole period too low (-562.8 ps on
# the engine, where the paths read +48.4 ps).
proc worst_slack { side } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}
puts [format "vt_swap: before, worst %s %.2f ps" $side_name [worst_slack $side]]

if { $side eq "max" && [info exists ::env(VT_SWAP_FLAT)] && $::env(VT_SWAP_FLAT) ne "" } {
  set flat [read_flat $::env(VT_SWAP_FLAT)]
  set missing {}
  foreach inst $candidates {
    set name [$inst getName]
    if { ![dict exists $flat $name] } {
      lappend missing $name
      continue
    }
    # A cell that no constrained path passes in flat timing needs no offset.
    if { [dict get $flat $name] eq "none" } { continue }
    set offset [expr { [dict get $flat $name] - [dict get $before $name] }]
    if { $offset < 0 } { dict set flat_offset $name $offset }
  }
  if { [llength $missing] > 0 } {
    error "vt_swap: [llength $missing] data-path cells have no flat slack in $::env(VT_SWAP_FLAT), first [lrange $missing 0 9]"
  }
  puts "vt_swap: [dict size $flat_offset] cells read worse in flat timing than here, held to [dict get $flat_floors $mode] ps there"
  read_pin_margins [file join [file dirname $::env(VT_SWAP_FLAT)] pin_margin.tsv]
  puts "vt_swap: [dict size $pin_margin] slice pins held within their budget margins, [dict size $cell_pins] cells on their paths"
}

# RULES
# What a swapped cell must keep, as a list of broken rules (empty where it
# keeps them all).
proc broken { inst } {
  global side floor interface interface_floors design hold_floor before flat_offset flat_floors mode kinds \
    cell_pins pin_margin pin_before budget_guard
  set name [$inst getName]
  set found {}
  set slack [cell_slack $inst $side]
  if { $side eq "max" } {
    set limit $floor
    if { [dict exists $interface $name] } {
      set limit [expr { max($floor, [dict get $interface_floors $design]) }]
    }
    if { $slack < $limit } {
      lappend found [format "setup %.1f < %.1f ps" $slack $limit]
    }
    if { [dict exists $flat_offset $name] } {
      set flat [expr { $slack + [dict get $flat_offset $name] }]
      if { $flat < [dict get $flat_floors $mode] } {
        lappend found [format "flat setup %.1f < %.1f ps" $flat [dict get $flat_floors $mode]]
      }
    }
    if { [dict exists $cell_pins [get_full_name [sta::find_instance $name]]] } {
      foreach pin_name [lsort -unique [dict get $cell_pins [get_full_name [sta::find_instance $name]]]] {
        set loss [pin_loss $pin_name]
        set margin [dict get $pin_margin $pin_name]
        if { $loss > 0 && $loss > $margin - $budget_guard } {
          lappend found [format "budget at %s: %.1f ps lost against %.1f ps of margin" $pin_name $loss $margin]
        }
      }
    }
  } else {
    set limit [expr { min([dict get $before $name], $hold_floor) }]
    if { $slack < $limit } {
      lappend found [format "hold %.1f < %.1f ps" $slack $limit]
    }
  }
  # Paths that only share a driver with the swapped cell, which now drives
  # another load, and paths through the cells that it drives, from their
  # other inputs, keep the floor, or else lose nothing.
  foreach {role others} [list driver [drivers_of $inst] load [loads_of $inst]] {
    foreach other $others {
      set other_name [$other getName]
      # Clock pins carry no data slack: the clock tree is frozen.
      if { [dict get $kinds $other_name] in {physical macro clock} } { continue }
      set slack [cell_slack $other $side]
      set limit [expr { min([dict get $before $other_name], $side eq "max" ? $floor : $hold_floor) }]
      if { $slack < $limit } {
        lappend found [format "%s %s %s %.1f < %.1f ps" $role $other_name [expr { $side eq "max" ? "setup" : "hold" }] \
          $slack $limit]
      }
    }
  }
  return $found
}

# Slew, capacitance and fanout limits, as the timer lists their violations
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  set violated [regexp -all {VIOLATED} $report]
  if { $violated != [llength $pins] } {
    error "vt_swap: $violated violations in report_check_types, [llength $pins] pins read from it: $report"
  }
  return [lsort -unique $pins]
}

set swapped [dict create]
proc apply { name master } {
  global swapped block
  set inst [$block findInst $name]
  if { $inst == "NULL" } { error "vt_swap: no cell $name" }
  if { ![dict exists $swapped $name] } {
    dict set swapped $name [[$inst getMaster] getName]
  }
  if { [replace_cell $name $master] != 1 } { error "vt_swap: replace_cell $name $master refused" }
}
proc undo { name reason } {
  global swapped
  set original [dict get $swapped $name]
  replace_cell $name $original
  dict unset swapped $name
  puts "vt_swap: $name back to $original: $reason"
}

proc read_swaps { file } {
  global block twins
  set channel [open $::env(RESULTS_DIR)/$file]
  set header [gets $channel]
  if { $header ne "instance\tfrom\tto" } { error "vt_swap: $file: header '$header'" }
  set swaps {}
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] getName] ne $from } {
      error "vt_swap: $file: $name is not a $from in the start database"
    }
    if { ![dict exists $twins $from] || $to ni [dict get $twins $from] } {
      error "vt_swap: $file: $to is no higher twin of $from"
    }
    lappend swaps $name $to
  }
  close $channel
  return $swaps
}

proc write_swaps { file } {
  global swapped block
  set channel [open $::env(RESULTS_DIR)/$file w]
  puts $channel "instance\tfrom\tto"
  foreach name [lsort [dict keys $swapped]] {
    puts $channel "$name\t[dict get $swapped $name]\t[[[$block findInst $name] getMaster] getName]"
  }
  close $channel
}

# Takes back the swaps behind any new slew, capacitance or fanout
# violation: the driver of the pin's net where it was swapped, else every
# swapped load on that net.
proc clear_limits { before } {
  global swapped
  while { 1 } {
    set new {}
    foreach pin [limit_violations] {
      if { $pin ni $before } { lappend new $pin }
    }
    if { [llength $new] == 0 } { return }
    set taken 0
    foreach pin $new {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if { $net eq "" } { set net [get_nets -quiet -of_objects [get_ports -quiet $pin]] }
      if { $net eq "" } { error "vt_swap: no net for $pin" }
      set drivers [lmap load [get_pins -quiet -of_objects $net -filter "direction==output"] { get_full_name [$load instance] }]
      set causes [lmap name $drivers { expr { [dict exists $swapped $name] ? $name : [continue] } }]
      if { [llength $causes] == 0 } {
        set loads [lmap load [get_pins -quiet -of_objects $net -filter "direction==input"] { get_full_name [$load instance] }]
        set causes [lmap name $loads { expr { [dict exists $swapped $name] ? $name : [continue] } }]
      }
      if { [llength $causes] == 0 } { error "vt_swap: $pin violates a limit that no swap explains" }
      foreach name [lsort -unique $causes] {
        if { [dict exists $swapped $name] } {
          undo $name "slew, capacitance or fanout limit at $pin"
          incr taken
        }
      }
    }
    if { $taken == 0 } { error "vt_swap: limit violations left at $new" }
  }
}

set limits_before [limit_violations]
puts "vt_swap: [llength $limits_before] slew, capacitance or fanout violations before any swap"

if { $step eq "swap" } {
  # Every cell with its kind and its setup slack at SS before any swap, for
  # the ECO's record (scripts/leakage_table.py)
  set channel [open $::env(RESULTS_DIR)/vt_cells.tsv w]
  puts $channel "instance\tmaster\tkind\tinterface\tsetup_ps"
  foreach inst $insts {
    set name [$inst getName]
    set kind [dict get $kinds $name]
    if { $kind in {physical macro} } { continue }
    puts $channel [format "%s\t%s\t%s\t%d\t%.3f" $name [[$inst getMaster] getName] $kind \
      [dict exists $interface $name] [dict get $before $name]]
  }
  close $channel

  # ORDER
  # Cells with more slack first, in steps of 5 ps: where cells share a
  # path, those that keep the most slack take it. Within a step, the cell
  # that leaks most first, since it gains most from a swap.
  set scene [sta::cmd_scene]
  set order {}
  foreach inst $candidates {
    set name [$inst getName]
    set slack [dict get $before $name]
    if { $slack < $floor } { continue }
    if { [llength [dict get $twins [[$inst getMaster] getName]]] == 0 } { continue }
    set leakage [lindex [sta::instance_power [sta::find_instance $name] $scene] 2]
    lappend order [list [expr { int(floor(min($slack, 1e6) / 5.0)) }] $leakage $name]
  }
  set order [lsort -decreasing -real -index 1 $order]
  set order [lsort -decreasing -integer -index 0 $order]
  puts "vt_swap: [llength $order] cells with slack at or above the floor, tried in that order"

  # Each cell tries its twins from the highest threshold voltage down and
  # keeps the first that breaks no rule; a twin that breaks one is taken
  # back at once, so every later trial sees the swaps kept so far.
  set tried 0
  foreach entry $order {
    set name [lindex $entry 2]
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    foreach twin [dict get $twins $original] {
      incr tried
      apply $name $twin
      if { [llength [broken $inst]] == 0 } {
        break
      }
      replace_cell $name $original
      dict unset swapped $name
    }
  }
  puts "vt_swap: $tried trials, [dict size $swapped] cells swapped"
  clear_limits $limits_before
  write_swaps $::env(VT_SWAP_OUT)
} else {
  # Apply the swaps chosen in the step before
  set source $::env(VT_SWAP_IN)
  foreach {name to} [read_swaps $source] {
    apply $name $to
  }
  puts "vt_swap: [dict size $swapped] swaps read from $source"
  if { $step eq "prune" } {
    # Every swap that breaks a rule here is taken back, and the rest judged
    # again, until none breaks one.
    while { 1 } {
      set breaking {}
      foreach name [dict keys $swapped] {
        set reasons [broken [$block findInst $name]]
        if { [llength $reasons] } { lappend breaking $name [join $reasons {; }] }
      }
      if { [llength $breaking] == 0 } { break }
      foreach {name reasons} $breaking { undo $name "in $mode mode at the $vt_corner corner: $reasons" }
    }
    clear_limits $limits_before
    write_swaps $::env(VT_SWAP_OUT)
  } else {
    # CHECK
    set failures {}
    foreach name [dict keys $swapped] {
      set reasons [broken [$block findInst $name]]
      if { [llength $reasons] } { lappend failures "$name: [join $reasons {; }]" }
    }
    set limits_after [limit_violations]
    foreach pin $limits_after {
      if { $pin ni $limits_before } { lappend failures "$pin: new slew, capacitance or fanout violation" }
    }
    foreach failure $failures { puts "vt_swap: FAIL $failure" }
  }
}

# RESULT
puts [format "vt_swap: after, worst %s %.2f ps" $side_name [worst_slack $side]]
set counts [dict create]
dict for {name from} $swapped {
  set to [[[$block findInst $name] getMaster] getName]
  dict incr counts "[dict get $kinds $name] [lindex [vt_of $from] 1] -> [lindex [vt_of $to] 1]"
}
dict for {key count} $counts { puts "vt_swap: swapped $key: $count" }
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1

if { $step eq "check" && [llength $failures] } {
  error "vt_swap: [llength $failures] broken rules in $mode mode at the $vt_corner corner"
}
if { $step eq "check" && [info exists ::env(VT_SWAP_WRITE)] && $::env(VT_SWAP_WRITE) eq "1" } {
  # The final database: the start database's wires and places, with the
  # swapped masters. The database is written as the flow's fill stage, so
  # that its final report extracts it and the merge writes its GDS; its SDC
  # is the start database's.
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
puts "vt_swap: $step in $mode mode at the $vt_corner corner done"
