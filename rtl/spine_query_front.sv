// South-edge query port, tag allocation, iteration count and query broadcast.
module spine_query_front
  import oqe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_enable,
  input  logic                         ports_open,
  input  logic                         query_valid,
  output logic                         query_ready,
  input  logic [QUERY_RECORD_BITS-1:0] query_data,
  output logic                         broadcast_valid,
  output logic [TAG_BITS-1:0]          broadcast_tag,
  output logic [6:0]                   broadcast_x0,
  output logic [5:0]                   broadcast_y0,
  output logic [6:0]                   broadcast_x1,
  output logic [5:0]                   broadcast_y1,
  output logic [DEPTH_BITS-1:0]        broadcast_depth,
  output logic [3:0]                   broadcast_rows,
  output logic [4:0]                   broadcast_steps,
  output logic                         allocate,
  output logic [TAG_BITS:0]            allocate_pointer,   // tag plus wrap bit
  output logic [15:0]                  allocate_id,
  input  logic                         result_taken,
  input  logic                         counts_idle,
  output logic                         query_idle
);

  logic                         main_valid;
  logic [QUERY_RECORD_BITS-1:0] main_data;
  logic                         skid_valid;
  logic [QUERY_RECORD_BITS-1:0] skid_data;
  logic                         skid_next;
  logic                         accept;
  logic                         query_ready_q;
  logic                         advance;
  logic                         pace_free;
  logic                         first_last;
  logic                         count_last;
  logic [4:0]                   step_left;
  logic [3:0]                   row_left;
  logic [TAG_BITS:0]            outstanding;
  logic [TAG_BITS:0]            outstanding_up;
  logic [TAG_BITS:0]            outstanding_down;
  logic                         full_next;
  logic [6:0]                   x0;
  logic [5:0]                   y0;
  logic [6:0]                   x1;
  logic [5:0]                   y1;
  logic                         empty;
  logic [4:0]                   block_rows;
  logic [5:0]                   block_columns;
  logic [6:0]                   even_columns;
  logic [6:0]                   odd_columns;
  logic [6:0]                   own_columns;
  logic [3:0]                   rows;
  logic [4:0]                   steps;

  // PORT REGISTER AND SKID
  assign query_ready = query_ready_q && port_enable;
  assign accept = query_valid && query_ready;
  assign advance = main_valid && pace_free;
  assign skid_next = skid_valid ? !advance : (accept && main_valid && !advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= advance ? (skid_valid || accept) : (main_valid || accept);
      skid_valid <= skid_next;
    end
  end

  // The data registers load whenever ready is high, so no select waits for
  // query_valid.
  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      main_data <= skid_data;
    end else if (query_ready && (advance || !main_valid)) begin
      main_data <= query_data;
    end
  end

  always_ff @(posedge clk) begin
    if (query_ready && main_valid && !advance) begin
      skid_data <= query_data;
    end
  end

  // OUTSTANDING QUERIES
  // query_valid and result_ready arrive late, so they only select among
  // values prepared from registers.
  assign outstanding_up = outstanding + 1'b1;
  assign outstanding_down = outstanding - 1'b1;
  assign full_next = !result_taken && ((outstanding == (TAG_BITS + 1)'(TAGS)) || (accept && (outstanding == (TAG_BITS + 1)'(TAGS - 1))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (accept && !result_taken) begin
      outstanding <= outstanding_up;
    end else if (result_taken && !accept) begin
      outstanding <= outstanding_down;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_ready_q <= 1'b0;
    end else begin
      query_ready_q <= ports_open && !skid_next && !full_next;
    end
  end

  // ROWS AND STEPS
  assign x0 = main_data[37:31];
  assign y0 = main_data[30:25];
  assign x1 = main_data[24:18];
  assign y1 = main_data[17:12];

  // Own tile columns below a limit for one column parity x[2].
  function automatic logic [6:0] own_below(input logic [7:0] limit, input logic parity);
    logic [2:0] partial;
    if (!parity) begin
      partial = (limit[2:0] > 3'd4) ? 3'd4 : limit[2:0];
    end else begin
      partial = (limit[2:0] > 3'd4) ? (limit[2:0] - 3'd4) : 3'd0;
    end
    return {limit[7:3], 2'b00} + 7'(partial);
  endfunction

  always_comb begin
    empty = (x0 > x1) || (y0 > y1);
    block_rows = 5'(y1[5:2]) - 5'(y0[5:2]) + 5'd1;
    block_columns = 6'(x1[6:2]) - 6'(x0[6:2]) + 6'd1;
    even_columns = own_below(8'(x1) + 8'd1, 1'b0) - own_below(8'(x0), 1'b0);
    odd_columns = own_below(8'(x1) + 8'd1, 1'b1) - own_below(8'(x0), 1'b1);
    own_columns = (even_columns > odd_columns) ? even_columns : odd_columns;
    rows = 4'((block_rows + 5'd1) >> 1);
    // One parity holds ceil(n/2) of the n block columns, so the larger pair count is ceil(n/4).
    if (WINDOW_COLUMNS == 8) begin
      steps = 5'((block_columns + 6'd3) >> 2);
    end else begin
      steps = 5'((own_columns + 7'(WINDOW_COLUMNS - 1)) / 7'(WINDOW_COLUMNS));
    end
    if (empty) begin
      rows = '0;
      steps = '0;
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_rows <= '0;
      broadcast_steps <= '0;
      allocate_pointer <= '0;
    end else begin
      broadcast_valid <= advance;
      if (advance) begin
        broadcast_rows <= rows;
        broadcast_steps <= steps;
        allocate_pointer <= allocate_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      broadcast_tag <= allocate_pointer[TAG_BITS-1:0];
      broadcast_x0 <= x0;
      broadcast_y0 <= y0;
      broadcast_x1 <= x1;
      broadcast_y1 <= y1;
      broadcast_depth <= main_data[11:0];
    end
  end

  assign allocate = advance;
  assign allocate_id = main_data[53:38];

  // PACING
  // The broadcast register keeps rows and steps until the next query. In the
  // broadcast cycle they alone tell whether the query takes one cycle; after
  // it the counters hold the steps and rows still to come.
  assign first_last = (broadcast_steps <= 5'd1) && (broadcast_rows <= 4'd1);
  assign count_last = (step_left == '0) && (row_left == '0);
  assign pace_free = broadcast_valid ? first_last : count_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_left <= '0;
      row_left <= '0;
    end else if (broadcast_valid) begin
      if (broadcast_steps > 5'd1) begin
        step_left <= broadcast_steps - 5'd2;
        row_left <= broadcast_rows - 4'd1;
      end else if (broadcast_rows > 4'd1) begin
        step_left <= '0;
        row_left <= broadcast_rows - 4'd2;
      end else begin
        step_left <= '0;
        row_left <= '0;
      end
    end else if (step_left != '0) begin
      step_left <= step_left - 5'd1;
    end else if (row_left != '0) begin
      step_left <= broadcast_steps - 5'd1;
      row_left <= row_left - 4'd1;
    end
  end

  // IDLE
  assign query_idle = !main_valid && !skid_valid && pace_free && counts_idle;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (outstanding <= (TAG_BITS + 1)'(TAGS));
      assert (!(skid_valid && accept));
    end
  end

endmodule
