# SELF-TEST OF THE FOOTPRINT COMPARISON
# The leakage ECO swaps a cell only between twins that scripts/vt_footprint.tcl
# finds alike. This test reads the kit's technology and cell LEFs and asks
# the comparison about pairs whose answer is known: threshold-voltage twins
# must compare alike, and cells of another size, another function or another
# pin name must not. Fails on any wrong answer.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
source [file join [file dirname [info script]] .. .. scripts vt_footprint.tcl]
set db [ord::get_db]
set cases {
  alike   BUFx2_ASAP7_75t_R   BUFx2_ASAP7_75t_SL
  alike   NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_R
  alike   AO21x1_ASAP7_75t_SL AO21x1_ASAP7_75t_L
  differ  BUFx2_ASAP7_75t_R   BUFx3_ASAP7_75t_R
  differ  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  differ  INVx1_ASAP7_75t_R   BUFx2_ASAP7_75t_R
}
set wrong 0
foreach {expected a b} $cases {
  set from [$db findMaster $a]
  set to [$db findMaster $b]
  if { $from == "NULL" || $to == "NULL" } { error "selftest: no master $a or $b" }
  set difference [oqe_footprint_difference $from $to]
  set found [expr { $difference eq "" ? "alike" : "differ" }]
  puts "selftest: $a against $b: $found[expr { $difference eq "" ? "" : " ($difference)" }]"
  if { $found ne $expected } {
    puts "selftest: FAIL, expected $expected"
    incr wrong
  }
}
if { $wrong } { error "selftest: $wrong wrong answers" }
puts "VT FOOTPRINT SELFTEST PASS: [expr { [llength $cases] / 3 }] pairs"
