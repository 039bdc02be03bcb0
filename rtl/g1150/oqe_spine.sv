// Spine of the engine: ports, resets, crossbar, window, ring and pass control.
module oqe_spine
  import oqe_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                              core_clk,
  input  logic                              ring_clk,
  input  logic                              core_rst_n,
  input  logic                              ring_rst_n,
  input  logic                              scan_enable,
  input  logic                              test_mode,
  input  logic [SPINE_CHAINS-1:0]           scan_in,
  output logic [SPINE_CHAINS-1:0]           scan_out,

  // DEPTH STREAM
  input  logic                              depth_valid,
  output logic                              depth_ready,
  input  logic [DEPTH_RECORD_BITS-1:0]      depth_data,

  // QUERIES AND RESULTS
  input  logic                              query_valid,
  output logic                              query_ready,
  input  logic [QUERY_RECORD_BITS-1:0]      query_data,
  output logic                              result_valid,
  input  logic                              result_ready,
  output logic [RESULT_RECORD_BITS-1:0]     result_data,

  // RING
  input  logic                              ring_in_valid,
  input  logic                              ring_in_header,
  input  logic [15:0]                       ring_in_data,
  output logic                              ring_out_valid,
  output logic                              ring_out_header,
  output logic [15:0]                       ring_out_data,

  // SLICE RESETS
  output logic [3:0]                        slice_core_rst_n,
  output logic [3:0]                        slice_ring_rst_n,

  // SLICE DEPTH
  output logic [3:0]                        slice_depth_valid,
  output logic [3:0]                        slice_depth_clear,
  output logic [3:0][6:0]                   slice_depth_index,
  output logic [3:0][191:0]                 slice_depth_tiles,
  input  logic [3:0]                        slice_depth_written,

  // SLICE QUERIES AND COUNTS
  output logic [3:0]                        slice_query_valid,
  output logic [3:0][TAG_BITS-1:0]          slice_query_tag,
  output logic [3:0][6:0]                   slice_query_x0,
  output logic [3:0][5:0]                   slice_query_y0,
  output logic [3:0][6:0]                   slice_query_x1,
  output logic [3:0][5:0]                   slice_query_y1,
  output logic [3:0][DEPTH_BITS-1:0]        slice_query_depth,
  output logic [3:0][3:0]                   slice_query_rows,
  output logic [3:0][4:0]                   slice_query_steps,
  input  logic [3:0]                        slice_count_valid,
  input  logic [3:0][TAG_BITS-1:0]          slice_count_tag,
  input  logic [3:0][11:0]                  slice_count_value,

  // SLICE CROSSBAR LINKS
  input  logic [3:0]                        slice_xbar_out_valid,
  input  logic [3:0][1:0]                   slice_xbar_out_dest,
  input  logic [3:0][UPDATE_BITS-1:0]       slice_xbar_out_data,
  output logic [3:0]                        slice_xbar_out_ready,
  output logic [3:0]                        slice_xbar_in_valid,
  output logic [3:0][UPDATE_BITS-1:0]       slice_xbar_in_data,
  input  logic [3:0]                        slice_xbar_in_ready,

  // SLICE PASS HANDSHAKE
  output logic [3:0]                        slice_pass_load,
  output logic [3:0]                        slice_pass_start,
  input  logic [3:0]                        slice_pass_hold_ready,
  input  logic [3:0]                        slice_pass_done,

  // SLICE RING
  output logic [3:0]                        slice_ring_in_valid,
  output logic [3:0]                        slice_ring_in_header,
  output logic [3:0][15:0]                  slice_ring_in_data,
  input  logic [3:0]                        slice_ring_out_valid,
  input  logic [3:0]                        slice_ring_out_header,
  input  logic [3:0][15:0]                  slice_ring_out_data,
  output logic [3:0]                        slice_ring_hold_clear,
  input  logic [3:0]                        slice_ring_hold_busy
);

  localparam int SLICE_NW = 0;
  localparam int SLICE_NE = 1;
  localparam int SLICE_SW = 2;
  localparam int SLICE_SE = 3;

  logic                      core_rst_n_ports;
  logic                      core_rst_n_spine;
  logic                      core_rst_n_slice;
  logic                      ring_rst_n_spine;
  logic                      ring_rst_n_slice;
  logic                      core_reset_in_ring;
  logic                      ring_reset_in_core;
  logic                      start_request;
  logic                      start_acknowledge;
  logic                      ports_open;
  logic                      pass_end;
  logic                      pass_load;
  logic                      pass_start;
  logic                      query_idle;
  logic                      depth_idle;
  logic                      ring_hold_clear;
  logic                      entry_valid;
  logic                      entry_header;
  logic [15:0]               entry_data;
  logic [3:0]                depth_bus_valid;
  logic                      depth_bus_clear;
  logic [6:0]                depth_bus_index;
  logic [191:0]              depth_bus_tiles;
  logic                      broadcast_valid;
  logic [TAG_BITS-1:0]       broadcast_tag;
  logic [6:0]                broadcast_x0;
  logic [5:0]                broadcast_y0;
  logic [6:0]                broadcast_x1;
  logic [5:0]                broadcast_y1;
  logic [DEPTH_BITS-1:0]     broadcast_depth;
  logic [3:0]                broadcast_rows;
  logic [4:0]                broadcast_steps;
  logic                      allocate;
  logic [TAG_BITS:0]         allocate_pointer;
  logic [15:0]               allocate_id;
  logic                      result_taken;
  logic                      counts_idle;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  spine_reset u_reset (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_rst_n_ports(core_rst_n_ports),
    .core_rst_n_spine(core_rst_n_spine),
    .core_rst_n_slice(core_rst_n_slice),
    .ring_rst_n_spine(ring_rst_n_spine),
    .ring_rst_n_slice(ring_rst_n_slice),
    .core_reset_in_ring(core_reset_in_ring),
    .ring_reset_in_core(ring_reset_in_core)
  );

  assign slice_core_rst_n = {4{core_rst_n_slice}};
  assign slice_ring_rst_n = {4{ring_rst_n_slice}};

  // DEPTH STREAM
  spine_depth_router u_depth_router (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .port_reset_n(core_rst_n),
    .test_mode(test_mode),
    .ports_open(ports_open),
    .pass_end(pass_end),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_data(depth_data),
    .bus_valid(depth_bus_valid),
    .bus_clear(depth_bus_clear),
    .bus_index(depth_bus_index),
    .bus_tiles(depth_bus_tiles),
    .depth_written(slice_depth_written),
    .depth_idle(depth_idle)
  );

  assign slice_depth_valid = depth_bus_valid;
  assign slice_depth_clear = {4{depth_bus_clear}};
  assign slice_depth_index = {4{depth_bus_index}};
  assign slice_depth_tiles = {4{depth_bus_tiles}};

  // QUERY FRONT END
  spine_query_front u_query_front (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .port_enable(core_rst_n_ports),
    .ports_open(ports_open),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .broadcast_valid(broadcast_valid),
    .broadcast_tag(broadcast_tag),
    .broadcast_x0(broadcast_x0),
    .broadcast_y0(broadcast_y0),
    .broadcast_x1(broadcast_x1),
    .broadcast_y1(broadcast_y1),
    .broadcast_depth(broadcast_depth),
    .broadcast_rows(broadcast_rows),
    .broadcast_steps(broadcast_steps),
    .allocate(allocate),
    .allocate_pointer(allocate_pointer),
    .allocate_id(allocate_id),
    .result_taken(result_taken),
    .counts_idle(counts_idle),
    .query_idle(query_idle)
  );

  assign slice_query_valid = {4{broadcast_valid}};
  assign slice_query_tag = {4{broadcast_tag}};
  assign slice_query_x0 = {4{broadcast_x0}};
  assign slice_query_y0 = {4{broadcast_y0}};
  assign slice_query_x1 = {4{broadcast_x1}};
  assign slice_query_y1 = {4{broadcast_y1}};
  assign slice_query_depth = {4{broadcast_depth}};
  assign slice_query_rows = {4{broadcast_rows}};
  assign slice_query_steps = {4{broadcast_steps}};

  // DRAW-ORDER WINDOW
  // result_valid falls at the first core edge of a reset, from the slices'
  // reset register, so that it stays a register output. A reset with
  // test_mode high opens every clock gate at once, and the window's entries
  // then load new ids in the edges before its own reset acts (locked bench,
  // reset_both seed 6 at 869 ps: a result taken then carried another
  // query's id).
  logic window_result_valid;

  assign result_valid = window_result_valid && core_rst_n_slice;

  spine_window u_window (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .test_mode(test_mode),
    .allocate(allocate),
    .allocate_pointer(allocate_pointer),
    .allocate_id(allocate_id),
    .count_valid(slice_count_valid),
    .count_tag(slice_count_tag),
    .count_value(slice_count_value),
    .counts_idle(counts_idle),
    .result_valid(window_result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_taken(result_taken)
  );

  // CROSSBAR
  spine_xbar u_xbar (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .source_valid(slice_xbar_out_valid),
    .source_dest(slice_xbar_out_dest),
    .source_data(slice_xbar_out_data),
    .source_ready(slice_xbar_out_ready),
    .sink_valid(slice_xbar_in_valid),
    .sink_data(slice_xbar_in_data),
    .sink_ready(slice_xbar_in_ready)
  );

  // PASS CONTROL
  spine_pass_control u_pass_control (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .ring_reset_in_core(ring_reset_in_core),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .query_idle(query_idle),
    .depth_idle(depth_idle),
    .ports_open(ports_open),
    .pass_end(pass_end),
    .pass_load(pass_load),
    .pass_start(pass_start),
    .pass_hold_ready(slice_pass_hold_ready),
    .pass_done(slice_pass_done)
  );

  assign slice_pass_load = {4{pass_load}};
  assign slice_pass_start = {4{pass_start}};

  // RING
  // Ring order: entry stage, SW, NW, NE, SE, exit stage.
  spine_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_spine),
    .core_reset_in_ring(core_reset_in_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_header(ring_in_header),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_header(ring_out_header),
    .ring_out_data(ring_out_data),
    .entry_valid(entry_valid),
    .entry_header(entry_header),
    .entry_data(entry_data),
    .exit_valid(slice_ring_out_valid[SLICE_SE]),
    .exit_header(slice_ring_out_header[SLICE_SE]),
    .exit_data(slice_ring_out_data[SLICE_SE]),
    .ring_hold_clear(ring_hold_clear),
    .ring_hold_busy(slice_ring_hold_busy),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge)
  );

  assign slice_ring_in_valid[SLICE_SW] = entry_valid;
  assign slice_ring_in_header[SLICE_SW] = entry_header;
  assign slice_ring_in_data[SLICE_SW] = entry_data;
  assign slice_ring_in_valid[SLICE_NW] = slice_ring_out_valid[SLICE_SW];
  assign slice_ring_in_header[SLICE_NW] = slice_ring_out_header[SLICE_SW];
  assign slice_ring_in_data[SLICE_NW] = slice_ring_out_data[SLICE_SW];
  assign slice_ring_in_valid[SLICE_NE] = slice_ring_out_valid[SLICE_NW];
  assign slice_ring_in_header[SLICE_NE] = slice_ring_out_header[SLICE_NW];
  assign slice_ring_in_data[SLICE_NE] = slice_ring_out_data[SLICE_NW];
  assign slice_ring_in_valid[SLICE_SE] = slice_ring_out_valid[SLICE_NE];
  assign slice_ring_in_header[SLICE_SE] = slice_ring_out_header[SLICE_NE];
  assign slice_ring_in_data[SLICE_SE] = slice_ring_out_data[SLICE_NE];
  assign slice_ring_hold_clear = {4{ring_hold_clear}};

endmodule
