# SCAN PORT ECO
# Reads the engine's final database (start.odb, start.sdc and its extraction
# start.spef, copied into this variant's results) and brings the scan runs
# between the engine's ports and the slices' scan pins within the slice's
# budgets. Writes 6_1_fill.odb and 6_1_fill.sdc for the flow's final report
# and merge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
source [file join [file dirname [info script]] read_extracted.tcl]
oqe_check_block_views
# Nets that the ECO changes are estimated from placement, the rest read
# from the extraction.
estimate_parasitics -placement
oqe_read_extracted $::env(RESULTS_DIR)/start.spef
oqe_check_annotation 5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the ECO
set run_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_R

# RUNS
# A run is the chain of buffers and nets between an engine scan port and a
# slice scan pin.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output { inst } {
  set master [[$inst getMaster] getName]
  if { ![string match BUF* $master] } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Nets from the port to the slice's input pin, with the buffers between
proc input_run { iterm } {
  set nets {}
  set buffers {}
  set net [$iterm getNet]
  while { 1 } {
    set nets [linsert $nets 0 $net]
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      if { [llength [$net getBTerms]] != 1 } {
        error "scan_eco: [$net getName] has neither a buffer nor a port driving it"
      }
      return [list $nets $buffers]
    }
    set inst [$driver getInst]
    if { [buffer_output $inst] == "NULL" } {
      error "scan_eco: [$net getName] is driven by [$inst getName], which is no buffer"
    }
    set buffers [linsert $buffers 0 $inst]
    set net [[buffer_input $inst] getNet]
  }
}

# Nets from the slice's output pin to the port, with the buffers between
proc output_run { iterm } {
  set nets {}
  set buffers {}
  set net [$iterm getNet]
  while { 1 } {
    lappend nets $net
    if { [llength [$net getBTerms]] == 1 } {
      return [list $nets $buffers]
    }
    set loads [lmap load [$net getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }]
    if { [llength $loads] != 1 || [buffer_output [[lindex $loads 0] getInst]] == "NULL" } {
      error "scan_eco: [$net getName] does not lead through one buffer to a port"
    }
    set inst [[lindex $loads 0] getInst]
    lappend buffers $inst
    set net [[buffer_output $inst] getNet]
  }
}

proc center { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# insert_buffer -location leaves the cell off the site grid, and the
# legalizer then keeps it there (DPL-0006), so each new cell is first put
# on the nearest row's grid.
proc snap_to_row { inst } {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set distance [expr { abs($row_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set x [expr { $row_x + round(double($x - $row_x) / $site_width) * $site_width }]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# Centre of a net's driver, a port or a cell pin
proc driver_point { net } {
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    return [center $driver]
  }
  return [center [lindex [[lindex [$net getBTerms] 0] getBPins] 0]]
}

proc load_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return [center $iterm]
    }
  }
  return [center [lindex [[lindex [$net getBTerms] 0] getBPins] 0]]
}

set runs {}
foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  set inst [$block findInst $slice]
  foreach chain {0 1 2 3} {
    dict set runs "$slice/scan_in\[$chain\]" [input_run [$inst findITerm "scan_in\[$chain\]"]]
    dict set runs "$slice/scan_out\[$chain\]" [output_run [$inst findITerm "scan_out\[$chain\]"]]
  }
}

proc report_runs { runs title } {
  puts "scan_eco: $title"
  dict for {pin run} $runs {
    lassign $run nets buffers
    puts "scan_eco: $pin through [lmap inst $buffers { [$inst getMaster] getName }]"
    report_checks -through [get_pins $pin] -path_delay min_max -format end -digits 1
  }
}

report_runs $runs "paths through the slices' scan pins before the ECO"
dict for {pin run} $runs {
  lassign $run nets buffers
  foreach net $nets {
    lassign [driver_point $net] x0 y0
    lassign [load_point $net] x1 y1
    puts [format "scan_eco: %-24s net %-12s %6.1f um from driver to load" $pin [$net getName] \
      [expr { double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]]
  }
}

# REPAIR
# The incremental global router starts ahead of the edits, so that it
# takes up every net that they change.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set eco_cells {}

# The runs to the north slices cross the spine, about 200 um from the
# south ports, through chains of buffers of mixed sizes and thresholds.
# Every one becomes an SLVT BUFx12f, the fastest of the library's buffers
# for 5 to 30 fF at SS. Repeaters at the middle of the long nets gained
# less than their own delay (engine-eco-1), and leaving the SLVT buffers as
# they were gave 6 ps less (engine-eco-3), both in the scan port ECO record.
dict for {pin run} $runs {
  if { ![string match u_slice_n* $pin] } {
    continue
  }
  lassign $run nets buffers
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if { $master ne $run_cell } {
      replace_cell [$inst getName] $run_cell
      lappend eco_cells [$inst getName]
      puts "scan_eco: $pin [$inst getName] $master -> $run_cell"
    }
  }
}

# replace_cell leaves the estimator with nets to update, and insert_buffer
# then stops with EST-0104, so the parasitics are read again first. The
# resized cells' nets keep their pins and wires.
estimate_parasitics -placement
oqe_read_extracted $::env(RESULTS_DIR)/start.spef

# The south slices' scan pins lie close to the ports, and in shift the data
# reaches them before the slice's budget allows. Delay cells go in front of
# each pin, as many as its chain needs: counts from release 1.0's flat
# timing (flat timing record).
set delays {
  u_slice_se {0 1 1 3 2 3 3 3}
  u_slice_sw {0 1 1 2 2 2 3 2}
}
dict for {slice counts} $delays {
  foreach {chain count} $counts {
    set pin "$slice/scan_in\[$chain\]"
    set iterm [[$block findInst $slice] findITerm "scan_in\[$chain\]"]
    for {set index 1} {$index <= $count} {incr index} {
      lassign [driver_point [$iterm getNet]] x0 y0
      lassign [center $iterm] x1 y1
      set name scan_eco_delay_[string range $slice 8 end]_${chain}_${index}_
      set location [list [expr { ($x0 + 2 * $x1) / 3.0 / $dbu }] [expr { ($y0 + 2 * $y1) / 3.0 / $dbu }]]
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    puts "scan_eco: $pin $count delay cells $delay_cell"
  }
}

# RING OUTPUTS INTO THE SPINE
# The ring's last slice hands its ring outputs to the spine's ring node a
# few um away, and the slice's constraints allow that reader a -min of
# -50 ps. In release-10 the flat budget check read u_slice_se's ring
# outputs asking -56.1 ps at SS (ring_out_header into
# u_spine/u_ring_node/ring_out_header), with 1.28 ns of the 1.6 ns maximum
# to spare. Each slice ring output that the spine reads gets one delay
# cell in front of all its loads in the spine, placed among them.
foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  foreach iterm [[$block findInst $slice] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL"
         || ![string match ring_out* [[$iterm getMTerm] getName]] } {
      continue
    }
    set loads [lmap load [$net getITerms] {
      expr { [string match u_spine/* [[$load getInst] getName]] && [$load isInputSignal] ? $load : [continue] }
    }]
    if { [llength $loads] == 0 } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [center $load] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $loads]
    set location [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
    set name scan_eco_ring_[string range $slice 8 end]_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
    set pins [concat {*}[lmap load $loads {
      get_pins [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }]]
    if { [llength $pins] != $count } {
      error "scan_eco: [llength $pins] of $count spine loads of $slice/[[$iterm getMTerm] getName] found by name"
    }
    insert_buffer -load_pins $pins -buffer_cell $delay_cell -location $location \
      -buffer_name $name -net_name ${name}_net
    puts "scan_eco: $slice/[[$iterm getMTerm] getName] one delay cell $delay_cell in front of $count loads in the spine"
  }
}

# TIE CELLS AT THE SLICE PINS
# With COMPARE_TILES of 32 the spine holds query_steps[4] at 0, and one tie
# cell fed the pin of two slices across the spine at 0.29 ns, against the
# 0.15 ns limit of the slice views. Every slice input whose tie cell stands
# more than 10 um away gets one of its own beside the pin.
foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  set slice_inst [$block findInst $slice]
  set west_edge [expr { [[$slice_inst getBBox] xMin] }]
  set east_edge [expr { [[$slice_inst getBBox] xMax] }]
  foreach iterm [$slice_inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [center $iterm] x y
    lassign [center $driver] tie_x tie_y
    if { abs($x - $tie_x) + abs($y - $tie_y) <= 10 * $dbu } {
      continue
    }
    set master [[$driver getInst] getMaster]
    set name scan_eco_tie_[string range $slice 8 end]_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    if { abs($x - $east_edge) < abs($x - $west_edge) } {
      set place_x [expr { $east_edge + round(0.5 * $dbu) }]
    } else {
      set place_x [expr { $west_edge - round(0.5 * $dbu) - [$master getWidth] }]
    }
    $tie setLocation $place_x $y
    $tie setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    puts "scan_eco: $slice/[[$iterm getMTerm] getName] from its own [$master getName] $name, was [[$driver getInst] getName]"
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set old [$driver getInst]
      puts "scan_eco: [$old getName] has no load left and is removed"
      odb::dbInst_destroy $old
      odb::dbNet_destroy $net
    }
  }
}

# LONG CLOCK LEAVES
# Placement can leave a flop far from the leaf that the tree gives it: the
# crossbar's head_dest[14] hung 61 um from its leaf buffer at 63.4 ps at TT
# against the 60 ps clock-pin limit (release-9), and an SLVT leaf buffer
# gained only 1.3 ps. A sink over 60 ps at SS moves to the leaf of the top
# tree whose buffer is nearest, if that buffer is at most half as far. Both
# leaves are routed again.
proc leaf_driver { net } {
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  return $driver
}
set leaves [lmap net [$block getNets] {
  expr { [string match clknet_leaf_*_clock_tap_* [$net getName]] && [leaf_driver $net] != "NULL" ? $net : [continue] }
}]
set clock_nets {}
foreach net $leaves {
  lassign [center [leaf_driver $net]] driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if { $slew <= 60.0 } {
      continue
    }
    lassign [center $iterm] x y
    set reach [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    set best NULL
    set best_reach [expr { $reach / 2 }]
    foreach other $leaves {
      lassign [center [leaf_driver $other]] other_x other_y
      set other_reach [expr { abs($x - $other_x) + abs($y - $other_y) }]
      if { $other ne $net && $other_reach <= $best_reach } {
        set best $other
        set best_reach $other_reach
      }
    }
    if { $best == "NULL" } {
      puts "scan_eco: clock sink $pin_name [format %.1f $slew] ps at SS, no nearer leaf"
      continue
    }
    puts "scan_eco: clock sink $pin_name [format %.1f $slew] ps at SS, [format %.1f [expr { $reach / double($dbu) }]] um from\
      [$net getName], moved to [$best getName] at [format %.1f [expr { $best_reach / double($dbu) }]] um"
    $iterm disconnect
    $iterm connect $best
    lappend clock_nets $net $best
  }
}

# Only the ECO's own cells move while legalizing.
set eco_cells [lmap inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name] } {
    snap_to_row $inst
  } elseif { [lsearch -exact $eco_cells $name] < 0 } {
    continue
  }
  set name
}]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $eco_cells [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "scan_eco: [llength $eco_cells] cells new or resized: [lsort $eco_cells]"
set moved [lmap name $eco_cells {
  if { ![dict exists $places_before $name] ||
       [lindex [dict get $places_before $name] 0] == [[$block findInst $name] getLocation] } {
    continue
  }
  set name
}]
puts "scan_eco: [llength $moved] resized cells moved by the legalizer: [lsort $moved]"

set runs_after {}
foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  set inst [$block findInst $slice]
  foreach chain {0 1 2 3} {
    dict set runs_after "$slice/scan_in\[$chain\]" [input_run [$inst findITerm "scan_in\[$chain\]"]]
    dict set runs_after "$slice/scan_out\[$chain\]" [output_run [$inst findITerm "scan_out\[$chain\]"]]
  }
}
report_runs $runs_after "paths through the slices' scan pins after the ECO, new nets estimated from placement"

# WIRES
# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again. No other net is touched.
set changed {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $eco_cells [[$iterm getInst] getName]] >= 0 } {
      set touched 1
      break
    }
  }
  if { $touched } {
    lappend changed $net
  }
}
foreach net [lsort -unique $clock_nets] {
  if { [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -allow_congestion
puts "scan_eco: [llength $changed] nets routed again: [lsort [lmap net $changed { $net getName }]]"
set unguided [lmap net $changed { expr { [llength [$net getGuides]] == 0 ? [$net getName] : [continue] } }]
if { [llength $unguided] > 0 } {
  error "scan_eco: no global route for [join $unguided {, }]"
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_scan_eco_drc.rpt -verbose 1 {*}$arguments

filler_placement $::env(FILL_CELLS)
global_connect
set unrouted [lmap net $changed { expr { [$net getWire] == "NULL" ? [$net getName] : [continue] } }]
if { [llength $unrouted] > 0 || ![design_is_routed] } {
  error "scan_eco: unrouted nets, among the changed ones [join $unrouted {, }]"
}
foreach {file names} [list scan_eco_cells.txt $eco_cells scan_eco_moved.txt $moved] {
  set channel [open $::env(RESULTS_DIR)/$file w]
  puts $channel [join [lsort $names] \n]
  close $channel
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
