# SLICE INTERFACES
# Port name patterns of each interface. scan_enable, test_mode and slice_id
# are constants in both modes and carry no path.
set interfaces {
  depth {depth_valid depth_clear depth_index[*] depth_tiles[*] depth_written}
  query {query_*}
  count {count_*}
  xbar {xbar_in_valid xbar_in_data[*] xbar_out_ready xbar_out_valid xbar_out_dest[*] xbar_out_data[*]}
  xbar_ready {xbar_in_ready}
  pass {pass_*}
  ring {ring_in_* ring_out_* ring_hold_clear ring_hold_busy ring_rst_n}
  reset {core_rst_n}
  scan {scan_in[*] scan_out[*]}
}
