# ROUTED ECO: DELAY CELLS
# repair_timing -hold can leave endpoints under the hold margin without a
# change (RSZ-0064: in slice-final-5 it inserted 16 buffers elsewhere and left
# scan_in[2] to merge_word[74]/SI at -14.5 ps). oqe_delay_cells puts delay
# cells in front of each register or macro pin that is still under the
# margin, one at a time with insert_buffer -load_pins, as long as the pin's
# hold slack is under the margin. The scan inputs' window is narrow (36.7 ps
# of setup against -4.6 ps of hold on merge_word[91]/SI in slice-final-5),
# and one RVT buffer there cost 40 ps of setup at SS for 20 ps of hold at
# FF, so each step tries cells of shorter delay too. Output ports are
# listed, not changed: their budgets belong to the level above.
# Slacks are in the SDC's unit (ps). The new nets keep no wire parasitics
# until the round's router has drawn them: each cell sits next to the pin
# that it delays, and the margin covers the short wire.

proc oqe_pin_slacks { pin } {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  return [list $hold $setup]
}

# Endpoints whose hold slack is under the margin, at any corner
proc oqe_hold_endpoints { hold_margin } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if { [lsearch -exact $pins $name] < 0 } {
      lappend pins $name
    }
  }
  return $pins
}

# Tries one candidate cell in front of the pin: returns the cell's name and
# the pin's hold and setup slack with it, and takes it out again unless
# keep is 1.
proc oqe_try_delay_cell { pins cell keep } {
  set tag "eco_delay_[incr ::oqe_delay_index]"
  insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $tag -net_name $tag
  # insert_buffer may append a number to the names given: the new cell
  # is the pin's driver now, and its name starts with the tag.
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction==output"]
  set new_cell [get_full_name [get_cells -of_objects $driver]]
  if { [llength $driver] != 1 || [string first $tag $new_cell] != 0 } {
    error "eco: delay cells: insert_buffer put no cell $tag in front of [get_full_name $pins]\
      (driver [get_full_name $driver])"
  }
  lassign [oqe_pin_slacks $pins] hold setup
  if { !$keep } {
    # Undone by hand: remove_buffers may keep the new net under the old
    # name, and the incremental global router then gave that net no guide.
    set inst [sta::sta_to_db_inst [get_cells $new_cell]]
    set load [sta::sta_to_db_pin $pins]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    $load disconnect
    $load connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  return [list $new_cell $hold $setup]
}

# cells: candidates from the longest delay to the shortest. Each step keeps
# the longest that leaves setup above its margin. Where none does and hold is
# still negative, the step keeps the one that best centres the pin between
# its hold and setup limits, if any improves on the pin as it is.
proc oqe_delay_cells { cells hold_margin setup_margin max_cells } {
  set inserted 0
  set left {}
  foreach name [oqe_hold_endpoints $hold_margin] {
    set pins [get_pins -quiet $name]
    if { [llength $pins] != 1 } {
      puts "eco: delay cells: $name is a port, left to the level above"
      lappend left $name
      continue
    }
    lassign [oqe_pin_slacks $pins] hold setup
    puts [format "eco: delay cells: %s hold %.1f setup %.1f" $name $hold $setup]
    set count 0
    while { $hold < $hold_margin && $count < $max_cells } {
      set chosen ""
      foreach cell $cells {
        lassign [oqe_try_delay_cell $pins $cell 0] tag new_hold new_setup
        puts [format "eco: delay cells:   %s would give hold %.1f setup %.1f" $cell $new_hold $new_setup]
        if { $new_setup >= $setup_margin } {
          set chosen $cell
          break
        }
      }
      if { $chosen == "" && $hold < 0 } {
        set best [expr { min($hold, $setup) }]
        foreach cell $cells {
          lassign [oqe_try_delay_cell $pins $cell 0] tag new_hold new_setup
          if { min($new_hold, $new_setup) > $best } {
            set best [expr { min($new_hold, $new_setup) }]
            set chosen $cell
          }
        }
      }
      if { $chosen == "" } {
        break
      }
      lassign [oqe_try_delay_cell $pins $chosen 1] tag hold setup
      incr count
      incr inserted
      puts [format "eco: delay cells: %s hold %.1f setup %.1f after %s (%s)" $name $hold $setup $tag $chosen]
    }
    if { $hold < $hold_margin } {
      lappend left $name
    }
  }
  puts "eco: delay cells: $inserted inserted, [llength $left] endpoints still under the margin"
  return $left
}
