# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] oqe_common.sdc]

# CASE ANALYSIS
# Shift mode selects the scan inputs of every flop, opens every clock gate and
# hands the reset ports past their synchronizers.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Core and ring ports
set core_inputs [get_ports {depth_valid depth_data[*] query_valid query_data[*] result_ready}]
set core_outputs [get_ports {depth_ready query_ready result_valid result_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_header ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_header ring_out_data[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains: bit 4*s of each slice and bit 16 of the spine are ring chains
set ring_chain_inputs [get_ports {scan_in[0] scan_in[4] scan_in[8] scan_in[12] scan_in[16]}]
set ring_chain_outputs [get_ports {scan_out[0] scan_out[4] scan_out[8] scan_out[12] scan_out[16]}]
set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10]
  scan_in[11] scan_in[13] scan_in[14] scan_in[15] scan_in[17] scan_in[18] scan_in[19]}]
set core_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10]
  scan_out[11] scan_out[13] scan_out[14] scan_out[15] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$ring -max 3000 $ring_chain_inputs
set_input_delay {*}$ring -min 0 $ring_chain_inputs
set_output_delay {*}$ring -max 3000 $ring_chain_outputs
set_output_delay {*}$ring -min 0 $ring_chain_outputs
set_input_delay {*}$core -max 3000 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 3000 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs

# RESETS
# The resets stay asynchronous in shift mode. test_mode passes them around the
# synchronizers straight to the reset registers and, for core_rst_n, to the
# readies that fall with it. The tester moves a reset only with the clocks
# stopped, so the bound is one shift period; hold is not checked.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
