# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

if {$mode ni {func shift}} { error "mode $mode: func or shift" }
if {$corner ni {SS FF}} { error "corner $corner: SS or FF" }
foreach file [list $engine_netlist $slice_netlist $engine_spef $slice_spef] {
  if {![file readable $file]} { error "cannot read $file" }
}
file mkdir $out

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# LIBRARIES
# The flow's libraries at one corner, in every threshold voltage. OpenSTA
# passes no rising edge through an ICG cell whose enable or test enable is
# held at 1, because the condition of its falling arc disables the default
# arc. Each session reads its own copy of the sequential libraries without
# that condition, so that the registers behind the gates are timed in shift
# mode. The SRAM has one typical view, which the constraints derate by 10%
# each way.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach flavour {R L SL} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$stamp
    if {$group eq "SEQ"} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$mended} { error "no clock gate condition found in $library" }
      set library $out/liberty/[file tail $library]
      set channel [open $library w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# NETLISTS
# No slice Liberty is read, so the four instances link to the slice's own
# netlist and are timed through.
read_verilog $engine_netlist
read_verilog $slice_netlist
link_design oqe_engine
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} { error "$slice is not linked to the slice netlist" }
}

# PARASITICS
# One slice extraction serves all four copies, which are placed without
# change of shape.
proc read_parasitics {} {
  global engine_spef slice_spef slices
  read_spef $engine_spef
  foreach slice $slices { read_spef -path $slice $slice_spef }
}
read_parasitics

# CONSTRAINTS
# The SDC propagates its clocks once the tree is built. It is sourced from
# the project root, as the sign-off command does, and the parasitics are read
# again after it, because a load set after them is timed wrongly until then.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_PROJECT)
source $::env(FLAT_CONSTRAINTS)/oqe_engine.$mode.sdc
cd $here
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[info exists ::env(FLAT_EXTRA_TCL)] && $::env(FLAT_EXTRA_TCL) ne ""} {
  source $::env(FLAT_EXTRA_TCL)
}
read_parasitics

# ANNOTATION
# A driver whose net reaches no load (an unused SRAM output bit, a spare tie
# cell) has nothing to time. Every other driver must have parasitics.
set failures {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts $report $annotation

# Every line of the report must be a count, a driver under its count or a
# load under a partly annotated driver, and each count must equal the
# drivers listed under it.
set dangling 0
set unannotated {}
set counts {}
set listed {}
set unparsed {}
set section ""
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section 0
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^  \S} $line]} continue
  if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
    lappend unparsed $line
    continue
  }
  dict incr listed $section
  if {$section ne "unannotated"} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::find_pin $name] }
  set loads 0
  if {$pin ne ""} {
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} { if {[[$edges next] role] eq "wire"} { incr loads } }
    $edges finish
  }
  if {$pin ne "" && $loads == 0} { incr dangling } else { lappend unannotated $name }
}
puts $report "drivers without a load: $dangling"
puts $report "loaded drivers without parasitics: [llength $unannotated]"
foreach name $unannotated { puts $report "  $name" }
close $report
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counts $section]} {
    lappend failures "annotation report gives no count of $section drivers"
  } elseif {[dict get $counts $section] != [dict get $listed $section]} {
    lappend failures "annotation report counts [dict get $counts $section] $section drivers and lists [dict get $listed $section]"
  }
}
if {[llength $unparsed]} {
  lappend failures "[llength $unparsed] unparsed lines in the annotation report, first '[lindex $unparsed 0]'"
}
if {[dict exists $counts "partially unannotated"] && [dict get $counts "partially unannotated"] != 0} {
  lappend failures "partly annotated nets, see $out/annotation.rpt"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
puts "annotation: $dangling drivers without a load, [llength $unannotated] loaded drivers without parasitics"
