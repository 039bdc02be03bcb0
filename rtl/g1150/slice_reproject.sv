// Reprojection of the written resolve blocks of one slice into crossbar updates.
module slice_reproject
  import oqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [1:0]            slice_id,        // {row parity r, column parity p}
  input  logic [11:0][15:0]     matrix,          // core copy, row-major
  input  logic [15:0]           bias,
  input  logic [7:0]            screen_width,
  input  logic [6:0]            screen_height,
  input  logic                  pass_start,

  output logic [6:0]            written_index,   // resolve surface port
  input  logic                  written_bit,
  output logic                  read_enable,
  output logic [6:0]            read_index,
  input  logic [1:0][191:0]     read_tiles,

  output logic                  xbar_out_valid,
  output logic [1:0]            xbar_out_dest,
  output logic [31:0]           xbar_out_data,
  input  logic                  xbar_out_ready
);

  localparam int SUM_BITS = 30;      // |X|, |Y| and |Z| with the bias stay below 2^29 for 16-bit settings
  localparam int PART_BITS = 20;     // 16-bit coefficient times 4 operand bits
  localparam int PARTS = 3;          // operand slices of a product
  localparam int QUEUE_ENTRIES = 3;  // covers issue to last update at one tile every four cycles

  typedef struct packed {
    logic [4:0]  left_column;        // bx of quadrant column qx
    logic [4:0]  right_column;       // bx of quadrant column qx + 1
    logic [2:0]  left_offset;        // ox in the left block
    logic [3:0]  top_row;            // by of quadrant row qy
    logic [3:0]  bottom_row;         // by of quadrant row qy + 1
    logic [2:0]  top_offset;         // oy in the top block
    logic [3:0]  on_screen;          // quadrants of the square on the screen
    logic        split_x;
    logic        split_y;
    logic [11:0] depth;
    logic [3:0]  touched;            // blocks that hold a quadrant on the screen
  } tile_result_t;

  // PASS CONTROL
  logic       pass_active;
  logic       pass_begin;
  logic       scan_active;
  logic [6:0] scan_index;
  logic       scan_request;
  logic       scan_advance;
  logic       scan_slot;
  logic [1:0] marker_dest;
  logic       marker_send;
  logic       markers_due;
  logic [1:0] slot_valid;
  logic [1:0] tiles_in_flight;

  assign pass_begin = pass_start && !pass_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (pass_begin) begin
      pass_active <= 1'b1;
    end else if (marker_send && marker_dest == 2'd3) begin
      pass_active <= 1'b0;
    end
  end

  // BLOCK SCAN
  assign written_index = scan_index;
  assign scan_slot = scan_index[0];
  assign scan_request = scan_active && written_bit && !slot_valid[scan_slot];
  assign scan_advance = scan_active && (!written_bit || !slot_valid[scan_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (pass_begin) begin
      scan_active <= 1'b1;
    end else if (scan_advance && scan_index == 7'd127) begin
      scan_active <= 1'b0;
    end
  end

  // The index wraps to 0 at the end of each scan, ready for the next pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= '0;
    end else if (scan_advance) begin
      scan_index <= scan_index + 7'd1;
    end
  end

  // BLOCK READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= scan_request;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= scan_index;
  end

  // BLOCK SLOTS
  // Slot k is the output of resolve SRAM k, which holds its word until the
  // SRAM's next access. A slot keeps its block from the read until the last
  // tile is taken, and blocks are taken in the order in which they were read.
  // The tiles still to take are registered one cycle after the read data
  // arrives, so that no control path starts at the slow SRAM output.
  logic [1:0][5:0]  slot_block;
  logic [1:0][15:0] slot_pending;
  logic [1:0]       slot_ready;
  logic             read_arrival;
  logic             arrival_slot;
  logic [1:0][15:0] near;
  logic [1:0][15:0] slot_lowest;
  logic [1:0][3:0]  slot_select;
  logic [1:0][11:0] slot_depth;
  logic             head;
  logic [5:0]       head_block;
  logic [15:0]      lowest;
  logic [3:0]       tile_select;
  logic [11:0]      tile_depth;
  logic             head_ready;
  logic             head_finish;
  logic             issue;
  logic [1:0]       issue_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_arrival <= 1'b0;
    end else begin
      read_arrival <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= read_index[0];
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_ready[k] = slot_valid[k] && !(read_enable && read_index[0] == 1'(k)) && !(read_arrival && arrival_slot == 1'(k));
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      near[0][i] = read_tiles[0][12*i +: 12] != FAR_DEPTH;
      near[1][i] = read_tiles[1][12*i +: 12] != FAR_DEPTH;
    end
  end

  // Each slot picks its lowest pending tile with an AND-OR of the one-hot
  // bit, and head chooses between the slots last, to shorten head to operand.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [15:0]  pending;
    logic [15:0]  lowest_bit;
    logic [191:0] tiles;
    logic [3:0]   select;
    logic [11:0]  depth;

    assign pending = slot_pending[k];
    assign tiles = read_tiles[k];
    assign lowest_bit = pending & (~pending + 16'd1);

    always_comb begin
      select = '0;
      depth = '0;
      for (int i = 0; i < 16; i++) begin
        select = select | (lowest_bit[i] ? 4'(i) : 4'd0);
        depth = depth | (lowest_bit[i] ? tiles[12*i +: 12] : 12'd0);
      end
    end

    assign slot_lowest[k] = lowest_bit;
    assign slot_select[k] = select;
    assign slot_depth[k] = depth;
  end

  assign head_ready = slot_ready[head];
  assign head_block = slot_block[head];
  assign lowest = slot_lowest[head];
  assign tile_select = slot_select[head];
  assign tile_depth = slot_depth[head];

  assign issue = head_ready && slot_pending[head] != '0 && issue_wait == '0 && tiles_in_flight != 2'(QUEUE_ENTRIES);
  assign head_finish = head_ready && (slot_pending[head] & ~(issue ? lowest : 16'd0)) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (scan_request && scan_slot == 1'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (head_finish && head == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (scan_request && scan_slot == 1'(k)) begin
        slot_block[k] <= scan_index[6:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (read_arrival && arrival_slot == 1'(k)) begin
        slot_pending[k] <= near[k];
      end else if (issue && head == 1'(k)) begin
        slot_pending[k] <= slot_pending[k] & ~lowest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (head_finish && slot_valid[!head]) begin
      head <= !head;
    end else if ((!slot_valid[head] || head_finish) && scan_request) begin
      head <= scan_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_wait <= '0;
    end else if (issue) begin
      issue_wait <= 2'd3;
    end else if (issue_wait != '0) begin
      issue_wait <= issue_wait - 2'd1;
    end
  end

  // TRANSFORM SEQUENCE
  // stage[j] is high j+1 cycles after an issue. Each row takes its three
  // products in turn, in the order px, py, pz. The sum loads its start value
  // at stage 0, and the tile's result is written into the queue at stage 4
  // and counted at stage 5.
  logic [5:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], issue};
    end
  end

  // DATAPATH CLOCK GATES
  logic tile_clk;
  logic product_clk;
  logic sum_clk;

  clock_gate u_gate_tile (
    .clk(clk),
    .enable(issue || !rst_n),
    .test_enable(test_mode),
    .gated_clk(tile_clk)
  );

  clock_gate u_gate_product (
    .clk(clk),
    .enable(stage[0] || stage[1] || stage[2] || !rst_n),
    .test_enable(test_mode),
    .gated_clk(product_clk)
  );

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(stage[0] || stage[1] || stage[2] || stage[3] || !rst_n),
    .test_enable(test_mode),
    .gated_clk(sum_clk)
  );

  // TILE COORDINATES
  // tx = {c, p, tile column}, ty = {local row, r, tile row}
  // px goes to the operands at the issue, and the depth is registered and
  // multiplied last, to take the SRAM word select out of head to operand.
  logic [6:0]  tile_x;
  logic [5:0]  tile_y;
  logic [11:0] tile_z;

  assign tile_x = {head_block[2:0], head, slice_id[0], tile_select[1:0]};

  always_ff @(posedge tile_clk) begin
    tile_y <= {head_block[5:3], slice_id[1], tile_select[3:2]};
    tile_z <= tile_depth;
  end

  // OPERANDS
  // Each row keeps its own copy of the operand behind its own clock gate,
  // which synthesis does not merge, to cut the fan-out of operand to product.
  logic [2:0][11:0] operand;
  logic [2:0][15:0] coefficient;

  for (genvar r = 0; r < 3; r++) begin : g_row
    logic        row_clk;
    logic [11:0] row_operand;
    logic [15:0] row_coefficient;

    clock_gate u_gate_operand (
      .clk(clk),
      .enable(issue || stage[0] || stage[1] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (stage[0]) begin
        row_operand <= {2'b0, tile_y, 4'b0};
        row_coefficient <= matrix[4*r + 1];
      end else if (stage[1]) begin
        row_operand <= tile_z;
        row_coefficient <= matrix[4*r + 2];
      end else begin
        row_operand <= {1'b0, tile_x, 4'b0};
        row_coefficient <= matrix[4*r];
      end
    end

    assign operand[r] = row_operand;
    assign coefficient[r] = row_coefficient;
  end

  // PRODUCTS
  // Each product is taken as three 4-bit slices of the operand and added in
  // the sum stage, because a 16x6 slice misses 869 ps at SS (operand and
  // coefficient to product).
  logic [2:0][PARTS-1:0][PART_BITS-1:0] part_next;
  logic [2:0][PARTS-1:0][PART_BITS-1:0] part;

  for (genvar r = 0; r < 3; r++) begin : g_product
    for (genvar j = 0; j < PARTS; j++) begin : g_part
      logic [3:0] slice_bits;

      assign slice_bits = operand[r][4*j +: 4];
      assign part_next[r][j] = PART_BITS'($signed(coefficient[r]) * $signed({1'b0, slice_bits}));
    end
  end

  always_ff @(posedge product_clk) begin
    part <= part_next;
  end

  // SUMS
  // The rounding constants and the bias ride in the start value: 4096*m03 +
  // 16384 for X and Y, 4096*(m23 + bias) + 4095 for Z. The sum loads it at
  // stage 0, a cycle ahead of the first product, to keep the start select
  // and the start add out of stage to sum and matrix to sum, and the bias
  // add out of bias to entry.
  logic signed [16:0]       depth_offset;
  logic [2:0][SUM_BITS-1:0] sum_start;
  logic [2:0][SUM_BITS-1:0] sum_next;
  logic [2:0][SUM_BITS-1:0] sum;

  assign depth_offset = $signed(matrix[11]) + $signed(bias);
  assign sum_start[0] = SUM_BITS'($signed({$signed(matrix[3]) + 17'sd4, 12'b0}));
  assign sum_start[1] = SUM_BITS'($signed({$signed(matrix[7]) + 17'sd4, 12'b0}));
  assign sum_start[2] = SUM_BITS'($signed({depth_offset, 12'hFFF}));

  for (genvar r = 0; r < 3; r++) begin : g_sum
    logic [PARTS-1:0][SUM_BITS-1:0] term;

    for (genvar j = 0; j < PARTS; j++) begin : g_term
      logic [PART_BITS-1:0] part_bits;

      assign part_bits = part[r][j];
      assign term[j] = SUM_BITS'($signed(part_bits)) << (4*j);
    end

    assign sum_next[r] = sum[r] + term[0] + term[1] + term[2];
  end

  always_ff @(posedge sum_clk) begin
    for (int r = 0; r < 3; r++) begin
      if (stage[0]) begin
        sum[r] <= sum_start[r];
      end else begin
        sum[r] <= sum_next[r];
      end
    end
  end

  // ROUNDING AND CLIPPING
  logic signed [14:0] quadrant_x;
  logic signed [14:0] quadrant_y;
  logic signed [15:0] quadrant_x_next;
  logic signed [15:0] quadrant_y_next;
  logic signed [17:0] depth_rounded;
  logic [11:0]        depth_clamped;
  logic [1:0]         column_on_screen;
  logic [1:0]         row_on_screen;
  logic [3:0]         square_on_screen;
  tile_result_t       result;

  assign quadrant_x = sum[0][SUM_BITS-1:15];
  assign quadrant_y = sum[1][SUM_BITS-1:15];
  assign quadrant_x_next = quadrant_x + 16'sd1;
  assign quadrant_y_next = quadrant_y + 16'sd1;

  assign column_on_screen[0] = quadrant_x >= 0 && quadrant_x < $signed({6'b0, screen_width, 1'b0});
  assign column_on_screen[1] = quadrant_x_next >= 0 && quadrant_x_next < $signed({7'b0, screen_width, 1'b0});
  assign row_on_screen[0] = quadrant_y >= 0 && quadrant_y < $signed({7'b0, screen_height, 1'b0});
  assign row_on_screen[1] = quadrant_y_next >= 0 && quadrant_y_next < $signed({8'b0, screen_height, 1'b0});

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      square_on_screen[q] = column_on_screen[q%2] && row_on_screen[q/2];
    end
  end

  assign depth_rounded = sum[2][SUM_BITS-1:12];

  always_comb begin
    if (depth_rounded < 0) begin
      depth_clamped = '0;
    end else if (depth_rounded > 18'sd4095) begin
      depth_clamped = FAR_DEPTH;
    end else begin
      depth_clamped = depth_rounded[11:0];
    end
  end

  always_comb begin
    result.left_column = quadrant_x[7:3];
    result.right_column = quadrant_x_next[7:3];
    result.left_offset = quadrant_x[2:0];
    result.top_row = quadrant_y[6:3];
    result.bottom_row = quadrant_y_next[6:3];
    result.top_offset = quadrant_y[2:0];
    result.split_x = quadrant_x[2:0] == 3'd7;
    result.split_y = quadrant_y[2:0] == 3'd7;
    result.depth = depth_clamped;
    result.on_screen = square_on_screen;
    result.touched = touched_blocks(square_on_screen, result.split_x, result.split_y);
  end

  // Blocks 0 to 3 are top left, top right, bottom left and bottom right.
  function automatic logic [3:0] block_quadrants(input logic [1:0] block, input logic split_x, input logic split_y);
    for (int q = 0; q < 4; q++) begin
      logic in_column;
      logic in_row;
      in_column = split_x ? block[0] == q[0] : !block[0];
      in_row = split_y ? block[1] == q[1] : !block[1];
      block_quadrants[q] = in_column && in_row;
    end
  endfunction

  function automatic logic [3:0] touched_blocks(input logic [3:0] on_screen, input logic split_x, input logic split_y);
    for (int b = 0; b < 4; b++) begin
      touched_blocks[b] = (block_quadrants(2'(b), split_x, split_y) & on_screen) != '0;
    end
  endfunction

  // RESULT QUEUE
  // A result is written into the entry at the write pointer at stage 4 and
  // counted at stage 5 if it touches a block on the screen. At most three
  // tiles are in flight, so that entry never holds a waiting result. Each
  // entry also keeps the blocks that it touches, found before the write, to
  // shorten the last-update test behind the port's ready.
  logic [3:0]                         result_blocks;
  logic                               result_push;
  logic                               result_drop;
  logic [1:0]                         write_pointer;
  logic [1:0]                         read_pointer;
  logic [1:0]                         queue_count;
  logic [QUEUE_ENTRIES-1:0]           entry_clk;
  tile_result_t [QUEUE_ENTRIES-1:0]   entry;

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    clock_gate u_gate_entry (
      .clk(clk),
      .enable((stage[4] && write_pointer == 2'(e)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk[e])
    );

    tile_result_t value;

    always_ff @(posedge entry_clk[e]) begin
      value <= result;
    end

    assign entry[e] = value;
  end

  assign result_blocks = entry[write_pointer].touched;
  assign result_push = stage[5] && result_blocks != '0;
  assign result_drop = stage[5] && result_blocks == '0;

  // UPDATE EMISSION
  tile_result_t emit_entry;
  logic [3:0]   emit_sent;
  logic [3:0]   emit_left;
  logic [3:0]   emit_lowest;
  logic [1:0]   emit_block;
  logic         emit_last;
  logic         emit_waiting;
  logic         emit;
  logic         emit_pop;
  logic         output_free;
  logic         output_load;
  logic         output_clk;
  logic [4:0]   emit_column;
  logic [3:0]   emit_row;
  logic [3:0]   emit_offset_x;
  logic [3:0]   emit_offset_y;
  logic [3:0]   emit_mask;
  logic [UPDATE_BITS-1:0] emit_record;

  assign emit_entry = entry[read_pointer];
  assign emit_left = emit_entry.touched & ~emit_sent;
  assign emit_lowest = emit_left & (~emit_left + 4'd1);
  assign emit_last = (emit_left & ~emit_lowest) == '0;

  always_comb begin
    emit_block = '0;
    for (int b = 3; b >= 0; b--) begin
      if (emit_left[b]) begin
        emit_block = 2'(b);
      end
    end
  end

  assign emit_column = emit_block[0] ? emit_entry.right_column : emit_entry.left_column;
  assign emit_row = emit_block[1] ? emit_entry.bottom_row : emit_entry.top_row;
  assign emit_offset_x = emit_block[0] ? 4'hF : {1'b0, emit_entry.left_offset};
  assign emit_offset_y = emit_block[1] ? 4'hF : {1'b0, emit_entry.top_offset};
  assign emit_mask = block_quadrants(emit_block, emit_entry.split_x, emit_entry.split_y) & emit_entry.on_screen;

  always_comb begin
    emit_record = '0;
    emit_record[UPDATE_INDEX_LSB +: 7] = {emit_row[3:1], emit_column[4:1]};
    emit_record[UPDATE_OX_LSB +: 4] = emit_offset_x;
    emit_record[UPDATE_OY_LSB +: 4] = emit_offset_y;
    emit_record[UPDATE_MASK_LSB +: 4] = emit_mask;
    emit_record[DEPTH_BITS-1:0] = emit_entry.depth;
  end

  assign output_free = !xbar_out_valid || xbar_out_ready;
  assign emit_waiting = queue_count != '0;
  assign emit = output_free && emit_waiting;
  assign emit_pop = emit && emit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_sent <= '0;
    end else if (emit_pop) begin
      emit_sent <= '0;
    end else if (emit) begin
      emit_sent <= emit_sent | emit_lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (result_push) begin
      write_pointer <= write_pointer == 2'(QUEUE_ENTRIES - 1) ? '0 : write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (emit_pop) begin
      read_pointer <= read_pointer == 2'(QUEUE_ENTRIES - 1) ? '0 : read_pointer + 2'd1;
    end
  end

  // QUEUE COUNTS
  // Both counts are differences of event counters modulo 4, so that the
  // port's ready feeds a one-bit increment instead of an up-down count
  // (xbar_out_ready to tiles_in_flight and queue_count). Every issued tile
  // holds a queue entry until its last update leaves, so the queue never
  // overflows.
  logic [1:0] issued_count;
  logic [1:0] retired_count;
  logic [1:0] pushed_count;
  logic [1:0] popped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= '0;
      pushed_count <= '0;
    end else begin
      issued_count <= issued_count + 2'(issue);
      pushed_count <= pushed_count + 2'(result_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_count <= '0;
      popped_count <= '0;
    end else begin
      retired_count <= retired_count + 2'(emit_pop) + 2'(result_drop);
      popped_count <= popped_count + 2'(emit_pop);
    end
  end

  assign tiles_in_flight = issued_count - retired_count;
  assign queue_count = pushed_count - popped_count;

  // END MARKERS
  assign markers_due = pass_active && !scan_active && slot_valid == '0 && tiles_in_flight == '0;
  assign marker_send = output_free && markers_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_dest <= '0;
    end else if (marker_send) begin
      marker_dest <= marker_dest + 2'd1;
    end
  end

  // OUTPUT REGISTER
  // The record loads through a clock gate, so that the port's ready drives
  // one gate enable instead of 34 load selects (xbar_out_ready to
  // xbar_out_data). A marker is due only with the queue empty, so the record
  // is chosen without the ready.
  assign output_load = output_free && (emit_waiting || markers_due);

  clock_gate u_gate_output (
    .clk(clk),
    .enable(output_load || !rst_n),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
    end else if (output_free) begin
      xbar_out_valid <= emit_waiting || markers_due;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      xbar_out_dest <= '0;
      xbar_out_data <= '0;
    end else if (markers_due) begin
      xbar_out_dest <= marker_dest;
      xbar_out_data <= UPDATE_BITS'(1) << UPDATE_END;
    end else begin
      xbar_out_dest <= {emit_row[0], emit_column[0]};
      xbar_out_data <= emit_record;
    end
  end

endmodule
