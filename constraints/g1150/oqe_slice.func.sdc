# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name core_clk -period 869 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] oqe_common.sdc]

# CASE ANALYSIS
# Functional mode holds the chains on their data inputs and lets the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
# The grade's set for the four placed contexts of the grade's engine, each
# -max the longest context with the spine's clock 50 ps late and each -min
# the shortest with it 50 ps early, counted from the slice's mean clock
# arrival. Where the released set asks more, from its routed flat timing on
# the same floorplan, the released budget stands. The grade's table is in
# the constraints document, section "Speed grade at 1.15 GHz".
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Depth, from the spine's north register: longest to the south pair
set depth_inputs [get_ports {depth_valid depth_clear depth_index[*] depth_tiles[*]}]
set_input_delay {*}$core -max 505 $depth_inputs
set_input_delay {*}$core -min -25 $depth_inputs
set_output_delay {*}$core -max 400 [get_ports depth_written]
set_output_delay {*}$core -min -60 [get_ports depth_written]

# Queries and counts, from the spine's south registers: longest to the north pair
set query_inputs [get_ports {query_valid query_tag[*] query_x0[*] query_y0[*] query_x1[*] query_y1[*]
  query_depth[*] query_rows[*] query_steps[*]}]
set count_outputs [get_ports {count_valid count_tag[*] count_value[*]}]
set_input_delay {*}$core -max 460 $query_inputs
set_input_delay {*}$core -min -20 $query_inputs
set_output_delay {*}$core -max 360 $count_outputs
set_output_delay {*}$core -min -60 $count_outputs

# Crossbar links, at mid height. The sender uses each ready in the cycle that
# it sees it, so xbar_in_ready leaves the spine most of the cycle.
set xbar_inputs [get_ports {xbar_in_valid xbar_in_data[*] xbar_out_ready}]
set xbar_outputs [get_ports {xbar_out_valid xbar_out_dest[*] xbar_out_data[*]}]
set_input_delay {*}$core -max 455 $xbar_inputs
set_input_delay {*}$core -min -15 $xbar_inputs
set_output_delay {*}$core -max 310 $xbar_outputs
set_output_delay {*}$core -min -30 $xbar_outputs
set_output_delay {*}$core -max 640 [get_ports xbar_in_ready]
set_output_delay {*}$core -min -30 [get_ports xbar_in_ready]

# Pass control, at mid height
set pass_inputs [get_ports {pass_load pass_start}]
set pass_outputs [get_ports {pass_hold_ready pass_done}]
set_input_delay {*}$core -max 395 $pass_inputs
set_input_delay {*}$core -min -5 $pass_inputs
set_output_delay {*}$core -max 250 $pass_outputs
set_output_delay {*}$core -min -55 $pass_outputs

# Core reset, registered in the spine and once more at the slice edge
set_input_delay {*}$core -max 420 [get_ports core_rst_n]
set_input_delay {*}$core -min -20 [get_ports core_rst_n]

# Register ring and ring reset. The ring keeps the engine's split of the
# 4 ns cycle, far more than the longest context needs.
set ring_inputs [get_ports {ring_in_valid ring_in_header ring_in_data[*] ring_hold_clear ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_header ring_out_data[*] ring_hold_busy}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min -25 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min -55 $ring_outputs

# Scan chains, chain 0 on the ring clock. The engine's functional constraints
# time its scan ports with their default budgets. Each input -min is the
# arrival that the engine delivers, as in shift, so that the slice puts no
# hold buffers on the scan inputs' setup paths. Timing them here keeps their
# arcs in the slice's views, which the engine's shift mode reads.
set ring_chain_inputs [get_ports {scan_in[0]}]
set ring_chain_outputs [get_ports {scan_out[0]}]
set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 675 $ring_chain_inputs
set_input_delay {*}$ring -min 0 $ring_chain_inputs
set_output_delay {*}$ring -max 660 $ring_chain_outputs
set_output_delay {*}$ring -min -50 $ring_chain_outputs
set_input_delay {*}$core -max 675 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 660 $core_chain_outputs
set_output_delay {*}$core -min -50 $core_chain_outputs

# SLICE IDENTITY
# slice_id is tied to a constant at the engine and never changes, but it feeds
# deep query and reprojection logic directly. It is bounded to the shortest
# core reset, four core cycles, since it only has to settle while the slice
# is in reset; hold is not checked.
set_input_delay {*}$core 0 [get_ports {slice_id[*]}]
set_max_delay 3476 -ignore_clock_latency -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]
