# FLAT SLACK OF EACH CELL
# Loads both levels flat, as flat timing does (scripts/flat_load.tcl), and
# writes each cell's setup slack in this mode and corner: the worst over the
# cell's output pins, that is over every path through the cell. A spine
# cell is named as in the engine; a slice cell as in the slice, with the
# worst of its four placed copies. A spine cell on a path to or from a
# slice pin also gets the least margin that such a pin leaves in its budget
# (-max), as the budget check reads it (scripts/flat_boundary.tcl), and
# each slice pin's margin is written to pin_margin.tsv. The leakage ECO of
# the engine holds its swaps to a floor in these figures and each slice
# pin within its margin, and the check after it reads the cells' figures
# again on the swapped levels (scripts/vt_flat_check.py).
source [file join [file dirname [info script]] flat_load.tcl]
if {[llength $failures]} {
  foreach failure $failures { puts "flat cell slack: $failure" }
  error "flat cell slack: [llength $failures] failures while loading"
}
source [file join [file dirname [info script]] flat_boundary.tcl]

# BUDGET MARGINS
# Each slice pin's -max margin, the least over its clocks, in ps; then each
# spine cell's least margin over the pins that its paths reach: an input
# pin in the cell's fan-out, an output pin in its fan-in.
set budget_margin [dict create]
set pin_margin [dict create]
set pins_read 0
foreach slice $slices {
  dict for {interface patterns} $interfaces {
    foreach direction {input output} {
      foreach port [interface_ports $slice $patterns $direction] {
        set margin ""
        dict for {clock values} [interface_times $slice [list $port] $direction] {
          if {![dict exists $values margin_max]} continue
          set value [expr {[dict get $values margin_max] * 1e12}]
          if {$margin eq "" || $value < $margin} { set margin $value }
        }
        if {$margin eq ""} continue
        incr pins_read
        dict set pin_margin [get_full_name $port] [list $direction $margin]
        set inner [inner_pins $port $direction]
        if {![llength $inner]} continue
        if {$direction eq "input"} {
          set cone [get_fanin -to $inner -flat -only_cells]
        } else {
          set cone [get_fanout -from $inner -flat -only_cells]
        }
        foreach cell $cone {
          set name [string map {\\ {}} [get_full_name $cell]]
          if {[regexp {^u_slice_(?:nw|ne|sw|se)/} $name]} continue
          if {![dict exists $budget_margin $name] || $margin < [dict get $budget_margin $name]} {
            dict set budget_margin $name $margin
          }
        }
      }
    }
  }
}
if {$pins_read == 0} { error "flat cell slack: no slice pin has a budget margin" }
set_cmd_units -time ps

set spine [dict create]
set slice [dict create]
set cells 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  # A cell that no constrained path passes has the slack "none".
  if {$worst eq "" || $worst > 1e6} {
    set worst none
  } else {
    incr cells
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[regexp {^(u_slice_(?:nw|ne|sw|se))/(.+)$} $name -> copy inner]} {
    if {![dict exists $slice $inner] || [dict get $slice $inner] eq "none" ||
        ($worst ne "none" && $worst < [dict get $slice $inner])} {
      dict set slice $inner $worst
    }
  } else {
    dict set spine $name $worst
  }
}
if {$cells == 0} { error "flat cell slack: no cell has a constrained path" }
set channel [open $out/cell_slack.tsv w]
puts $channel "scope\tinstance\tslack_ps\tbudget_margin_ps"
foreach {scope table} [list spine $spine slice $slice] {
  foreach name [lsort [dict keys $table]] {
    set slack [dict get $table $name]
    set margin [expr {$scope eq "spine" && [dict exists $budget_margin $name] ? [format %.3f [dict get $budget_margin $name]] : "none"}]
    puts $channel [format "%s\t%s\t%s\t%s" $scope $name [expr {$slack eq "none" ? "none" : [format %.3f $slack]}] $margin]
  }
}
close $channel
set channel [open $out/pin_margin.tsv w]
puts $channel "pin\tdirection\tmargin_ps"
foreach name [lsort [dict keys $pin_margin]] {
  lassign [dict get $pin_margin $name] direction margin
  puts $channel [format "%s\t%s\t%.3f" $name $direction $margin]
}
close $channel
puts "FLAT CELL SLACK $mode $corner: [dict size $spine] spine cells, [dict size $slice] slice cells, $pins_read slice pins with a budget, [dict size $budget_margin] spine cells on their paths, in $out/cell_slack.tsv"
