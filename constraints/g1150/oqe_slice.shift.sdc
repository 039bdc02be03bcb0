# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] oqe_common.sdc]

# CASE ANALYSIS
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# Every port leaves the outside 3 ns of the 10 ns cycle, as at the engine.
# The -min values are the functional ones, since the wires and the clock
# tree are the same in both modes.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Depth
set depth_inputs [get_ports {depth_valid depth_clear depth_index[*] depth_tiles[*]}]
set_input_delay {*}$core -max 3000 $depth_inputs
set_input_delay {*}$core -min -25 $depth_inputs
set_output_delay {*}$core -max 3000 [get_ports depth_written]
set_output_delay {*}$core -min -60 [get_ports depth_written]

# Queries and counts
set query_inputs [get_ports {query_valid query_tag[*] query_x0[*] query_y0[*] query_x1[*] query_y1[*]
  query_depth[*] query_rows[*] query_steps[*]}]
set count_outputs [get_ports {count_valid count_tag[*] count_value[*]}]
set_input_delay {*}$core -max 3000 $query_inputs
set_input_delay {*}$core -min -20 $query_inputs
set_output_delay {*}$core -max 3000 $count_outputs
set_output_delay {*}$core -min -60 $count_outputs

# Crossbar links
set xbar_inputs [get_ports {xbar_in_valid xbar_in_data[*] xbar_out_ready}]
set xbar_outputs [get_ports {xbar_out_valid xbar_out_dest[*] xbar_out_data[*] xbar_in_ready}]
set_input_delay {*}$core -max 3000 $xbar_inputs
set_input_delay {*}$core -min -15 $xbar_inputs
set_output_delay {*}$core -max 3000 $xbar_outputs
set_output_delay {*}$core -min -30 $xbar_outputs

# Pass control
set pass_inputs [get_ports {pass_load pass_start}]
set pass_outputs [get_ports {pass_hold_ready pass_done}]
set_input_delay {*}$core -max 3000 $pass_inputs
set_input_delay {*}$core -min -5 $pass_inputs
set_output_delay {*}$core -max 3000 $pass_outputs
set_output_delay {*}$core -min -55 $pass_outputs

# Core reset
set_input_delay {*}$core -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core -min -20 [get_ports core_rst_n]

# Register ring and ring reset
set ring_inputs [get_ports {ring_in_valid ring_in_header ring_in_data[*] ring_hold_clear ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_header ring_out_data[*] ring_hold_busy}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min -25 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min -55 $ring_outputs

# Scan chains, straight from the engine's ports, which take 3 ns themselves.
# The inputs' -min is the earliest arrival that the engine delivers at the
# slice's scan pins against the slice's mean register clock, rounded down.
set ring_chain_inputs [get_ports {scan_in[0]}]
set ring_chain_outputs [get_ports {scan_out[0]}]
set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 3400 $ring_chain_inputs
set_input_delay {*}$ring -min 0 $ring_chain_inputs
set_output_delay {*}$ring -max 3400 $ring_chain_outputs
set_output_delay {*}$ring -min -50 $ring_chain_outputs
set_input_delay {*}$core -max 3400 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 3400 $core_chain_outputs
set_output_delay {*}$core -min -50 $core_chain_outputs

# SLICE IDENTITY
# slice_id is tied to a constant at the engine and never changes, but it feeds
# deep query and reprojection logic directly. It is bounded to the shortest
# core reset, four core cycles, since it only has to settle while the slice
# is in reset; hold is not checked.
set_input_delay {*}$core 0 [get_ports {slice_id[*]}]
set_max_delay 3476 -ignore_clock_latency -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]
