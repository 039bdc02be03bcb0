// Lockstep comparison of the released and the grade's slice_reproject at the unit's ports.
module lockstep_tb;
  import oqe_pkg::*;
  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] slice_id;
  logic [11:0][15:0] matrix;
  logic [15:0] bias;
  logic [7:0] screen_width;
  logic [6:0] screen_height;
  logic pass_start;
  logic [127:0] written;
  logic [1:0][191:0] read_tiles;
  logic xbar_out_ready;
  logic [191:0] mem [2][64];

  logic [6:0] written_index_a, written_index_b, read_index_a, read_index_b;
  logic read_enable_a, read_enable_b, valid_a, valid_b;
  logic [1:0] dest_a, dest_b;
  logic [31:0] data_a, data_b;

  slice_reproject u_a (.clk, .rst_n, .test_mode(1'b0), .slice_id, .matrix, .bias, .screen_width, .screen_height,
    .pass_start, .written_index(written_index_a), .written_bit(written[written_index_a]), .read_enable(read_enable_a),
    .read_index(read_index_a), .read_tiles, .xbar_out_valid(valid_a), .xbar_out_dest(dest_a), .xbar_out_data(data_a),
    .xbar_out_ready);
  slice_reproject_grade u_b (.clk, .rst_n, .test_mode(1'b0), .slice_id, .matrix, .bias, .screen_width, .screen_height,
    .pass_start, .written_index(written_index_b), .written_bit(written[written_index_b]), .read_enable(read_enable_b),
    .read_index(read_index_b), .read_tiles, .xbar_out_valid(valid_b), .xbar_out_dest(dest_b), .xbar_out_data(data_b),
    .xbar_out_ready);

  always #1 clk = !clk;

  always @(posedge clk) begin
    if (read_enable_a) read_tiles[read_index_a[0]] <= mem[read_index_a[0]][read_index_a[6:1]];
  end

  int errors = 0;
  longint transfers = 0;
  longint cycles = 0;
  longint issues = 0;
  longint pushes = 0;
  int ready_percent;
  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
      if ({written_index_a, read_index_a, read_enable_a, valid_a, dest_a, data_a} !==
          {written_index_b, read_index_b, read_enable_b, valid_b, dest_b, data_b}) begin
        errors++;
        if (errors < 10) $display("MISMATCH t=%0t: a %h %h %b %b %h %h  b %h %h %b %b %h %h", $time,
          written_index_a, read_index_a, read_enable_a, valid_a, dest_a, data_a,
          written_index_b, read_index_b, read_enable_b, valid_b, dest_b, data_b);
      end
      if (valid_a && xbar_out_ready) transfers++;
      if (u_a.issue) issues++;
      if (u_a.stage[5] && u_a.result_push) pushes++;
    end
  end

  function automatic logic [15:0] coefficient(int kind);
    case (kind)
      0: return 16'h0;
      1: return 16'h1000;
      2: return 16'($urandom_range(0, 16'h2000)) - 16'h1000;
      3: return 16'($urandom);
      4: return 16'h8000;
      default: return 16'h7FFF;
    endcase
  endfunction

  initial begin
    int seed;
    int passes;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    passes = 120;
    slice_id = 2'($urandom);
    pass_start = 0;
    xbar_out_ready = 1;
    matrix = '0;
    bias = 0;
    screen_width = 128;
    screen_height = 64;
    written = '0;
    read_tiles = '0;
    repeat (5) @(posedge clk);
    #0.1 rst_n = 1;
    for (int p = 0; p < passes; p++) begin
      automatic int far_percent = $urandom_range(0, 100);
      automatic int mode = $urandom_range(0, 5);
      for (int k = 0; k < 2; k++)
        for (int a = 0; a < 64; a++)
          for (int i = 0; i < 16; i++)
            mem[k][a][12*i +: 12] = ($urandom_range(0, 99) < far_percent) ? 12'hFFF :
                                    ($urandom_range(0, 3) == 0 ? 12'(4094 - $urandom_range(0, 3)) : 12'($urandom));
      for (int b = 0; b < 128; b++) written[b] = $urandom_range(0, 3) == 0;
      for (int t = 0; t < 12; t++) begin
        automatic logic is_diagonal = (t == 0 || t == 5 || t == 10);
        automatic logic is_offset = (t == 3 || t == 7 || t == 11);
        case (mode)
          0: matrix[t] = is_diagonal ? 16'h1000 : 16'h0;
          1, 2, 3: matrix[t] = is_diagonal ? 16'(16'h1000 + $urandom_range(0, 512) - 256) :
                               is_offset ? 16'($urandom_range(0, 400) - 200) : 16'($urandom_range(0, 256) - 128);
          4: matrix[t] = 16'($urandom);
          default: matrix[t] = coefficient($urandom_range(0, 5));
        endcase
      end
      bias = ($urandom_range(0, 2) == 0) ? 16'($urandom) : 16'($urandom_range(0, 64)) - 16'd32;
      screen_width = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(1, 128));
      screen_height = ($urandom_range(0, 3) == 0) ? 7'($urandom) : 7'($urandom_range(1, 64));
      ready_percent = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(10, 100);
      @(posedge clk);
      #0.1 pass_start = 1;
      repeat ($urandom_range(1, 3)) @(posedge clk);
      #0.1 pass_start = 0;
      for (int c = 0; c < 20000; c++) begin
        @(posedge clk);
        #0.1 xbar_out_ready = $urandom_range(0, 99) < ready_percent;
        if (!u_a.pass_active && !u_b.pass_active && c > 10) break;
        if (p % 7 == 3 && c == 300) begin
          rst_n = 0;
          repeat ($urandom_range(1, 4)) @(posedge clk);
          #0.1 rst_n = 1;
          break;
        end
      end
      #0.1 xbar_out_ready = 1;
      repeat (10) @(posedge clk);
    end
    $display("lockstep seed %0d: %0d cycles, %0d issues, %0d pushes, %0d transfers, %0d mismatches", seed, cycles, issues, pushes, transfers, errors);
    if (errors == 0) $display("LOCKSTEP PASS"); else $display("LOCKSTEP FAIL");
    $finish;
  end
endmodule
