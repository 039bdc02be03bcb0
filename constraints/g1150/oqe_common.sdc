# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# Timing views are written with skip_port_drivers set, because
# write_timing_model would count the driving cell into every arc.
if {!([info exists ::skip_port_drivers] && $::skip_port_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous. Only levels into two-flop
# synchronizers and the hold set, which stays frozen while its request is up,
# pass between them. Each such path is bounded to one core period, so a level
# and the data that it qualifies land within one cycle of either clock. Hold
# has no meaning between unrelated edges and is not checked.
set_max_delay 869 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 869 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
