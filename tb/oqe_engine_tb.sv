`timescale 1ns/1ps

module oqe_engine_tb;

  import oqe_tb_pkg::*;

  // PORTS
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic depth_valid;
  logic depth_ready;
  logic [200:0] depth_data;
  logic query_valid;
  logic query_ready;
  logic [53:0] query_data;
  logic result_valid;
  logic result_ready;
  logic [29:0] result_data;
  logic ring_in_valid;
  logic ring_in_header;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_header;
  logic [15:0] ring_out_data;
  logic scan_enable;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  oqe_engine dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .depth_valid     (depth_valid),
    .depth_ready     (depth_ready),
    .depth_data      (depth_data),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .query_data      (query_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  // COMPARE_TILES is measured at the start of each run, so that the bench
  // needs no design package and runs on a netlist as well.
  int compare_tiles;
  localparam int CANDIDATES = 4;
  localparam int MAX_ERRORS = 25;

  string test_name;
  string reset_kind;
  int seed;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real ring_period_ns;
  int errors;
  bit finished;
  bit verbose;
  int trace_from;
  int trace_to;

  // Query kinds
  localparam int KIND_RANDOM = 0;
  localparam int KIND_VECTOR = 1;
  localparam int KIND_STEADY = 2;
  localparam int KIND_LATENCY = 3;
  localparam int KIND_RATE = 4;

  // Query generator modes
  localparam int QUERY_NONE = 0;
  localparam int QUERY_SMALL = 1;
  localparam int QUERY_LARGE = 2;
  localparam int QUERY_FULL = 3;
  localparam int QUERY_MIX = 4;
  localparam int QUERY_X3_11 = 5;
  localparam int QUERY_ONE_BLOCK = 6;

  // Result ready modes
  localparam int RESULT_HIGH = 0;
  localparam int RESULT_RANDOM = 1;
  localparam int RESULT_STRETCH = 2;
  localparam int RESULT_LOW = 3;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL [%s seed %0d] core cycle %0d, %0.3f ns: %s", test_name, seed,
               cycle, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note [%s] core cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] sequence_state;
  logic [31:0] driver_state;

  function automatic int sequence_random(int low, int high);
    sequence_state = next_random(sequence_state);
    return low + int'(sequence_state % (high - low + 1));
  endfunction

  function automatic int driver_random(int low, int high);
    driver_state = next_random(driver_state);
    return low + int'(driver_state % (high - low + 1));
  endfunction

  // SCOREBOARD STATE
  // Each candidate is one outcome that the specification allows where a
  // reset meets a frame start at a time the bench cannot observe. Results
  // drop candidates that they contradict.
  logic [11:0] resolve_depth [BLOCKS][16];
  bit written [CANDIDATES][BLOCKS];
  bit clear_next [CANDIDATES];
  logic [11:0] surface [CANDIDATES][TILE_ROWS][TILE_COLUMNS];
  int screen_width [CANDIDATES];
  int screen_height [CANDIDATES];
  bit [CANDIDATES-1:0] live;

  // Pass work arrays
  logic [11:0] merge_depth [BLOCKS][16];
  logic [3:0] merge_cover [BLOCKS][16];
  bit merge_touched [BLOCKS];
  int last_pass_updates [4];
  int last_pass_blocks [4];

  typedef struct packed {
    logic [31:0] cycle;
    logic [15:0] object_id;
    logic [CANDIDATES-1:0][13:0] count;
    logic [7:0] kind;
    logic [13:0] vector_count;
    query_t query;
  } expect_t;

  expect_t expected [$];

  typedef struct packed {
    settings_t settings;
    logic [31:0] closure;
    logic [31:0] sent_cycle;
    logic uncertain;
    logic loaded;
    logic cancelled;
  } start_t;

  start_t starts [$];

  typedef enum int {PHASE_RESET, PHASE_RECOVER, PHASE_OPEN, PHASE_CLOSED} phase_t;

  phase_t phase;
  int cycle;
  int closure_id;
  int closure_start;
  int closure_bound;
  int closures_begun;
  int closures_ended;
  int passes_run;
  int last_closure_length;
  int last_close_delay;
  int ring_low_cycle;
  int uncertain_deadline;
  int core_low_edges;
  int release_cycle;
  int outstanding;
  int front_free;
  int front_slack;
  bit previous_result_stall;
  logic [29:0] previous_result;
  bit bound_reported;

  // Figures
  int steady_count;
  int steady_first;
  int steady_last;
  int steady_accepted;
  int steady_skip;
  int latency_max;
  int latency_count;
  int rate_count;
  int rate_results;
  int rate_result_first;
  int rate_result_last;
  int rate_first;
  int rate_last;
  int vector_checked;
  int accepted_queries;
  int taken_results;
  int accepted_blocks;
  bit first_depth_seen;
  bit first_query_seen;
  int first_block;
  bit judging;

  // SCOREBOARD FUNCTIONS
  function automatic int primary();
    for (int c = 0; c < CANDIDATES; c++) begin
      if (live[c]) begin
        return c;
      end
    end
    return 0;
  endfunction

  function automatic int free_candidate();
    for (int c = 0; c < CANDIDATES; c++) begin
      if (!live[c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void clear_surface(int c);
    for (int y = 0; y < TILE_ROWS; y++) begin
      for (int x = 0; x < TILE_COLUMNS; x++) begin
        surface[c][y][x] = 12'(FAR);
      end
    end
  endfunction

  function automatic void copy_candidate(int from, int to);
    for (int b = 0; b < BLOCKS; b++) begin
      written[to][b] = written[from][b];
    end
    for (int y = 0; y < TILE_ROWS; y++) begin
      for (int x = 0; x < TILE_COLUMNS; x++) begin
        surface[to][y][x] = surface[from][y][x];
      end
    end
    clear_next[to] = clear_next[from];
    screen_width[to] = screen_width[from];
    screen_height[to] = screen_height[from];
    foreach (expected[i]) begin
      expected[i].count[to] = expected[i].count[from];
    end
    live[to] = 1'b1;
  endfunction

  function automatic bit candidates_equal(int a, int b);
    if (clear_next[a] != clear_next[b] || screen_width[a] != screen_width[b]
        || screen_height[a] != screen_height[b]) begin
      return 0;
    end
    for (int n = 0; n < BLOCKS; n++) begin
      if (written[a][n] != written[b][n]) begin
        return 0;
      end
    end
    for (int y = 0; y < TILE_ROWS; y++) begin
      for (int x = 0; x < TILE_COLUMNS; x++) begin
        if (surface[a][y][x] != surface[b][y][x]) begin
          return 0;
        end
      end
    end
    foreach (expected[i]) begin
      if (expected[i].count[a] != expected[i].count[b]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void merge_equal_candidates();
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int b = a + 1; b < CANDIDATES; b++) begin
        if (live[a] && live[b] && candidates_equal(a, b)) begin
          live[b] = 1'b0;
        end
      end
    end
  endfunction

  function automatic int split_candidate(int from);
    int to;
    to = free_candidate();
    if (to < 0) begin
      fail("bench: more outcomes open than the scoreboard keeps; resolve them earlier");
      return -1;
    end
    copy_candidate(from, to);
    return to;
  endfunction

  function automatic void apply_depth(logic [200:0] record);
    int number;
    number = int'(record[200:197]) * 32 + int'(record[196:192]);
    for (int i = 0; i < 16; i++) begin
      resolve_depth[number][i] = record[12 * i +: 12];
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      if (live[c]) begin
        if (clear_next[c]) begin
          for (int n = 0; n < BLOCKS; n++) begin
            written[c][n] = 1'b0;
          end
          clear_next[c] = 1'b0;
        end
        written[c][number] = 1'b1;
      end
    end
  endfunction

  function automatic void apply_pass(int c, settings_t settings);
    longint qx;
    longint qy;
    longint u;
    longint v;
    int z;
    int tx;
    int ty;
    int target;
    int tile;
    int blocks_of_tile [4];
    int count_of_tile;
    bit seen;
    for (int n = 0; n < BLOCKS; n++) begin
      merge_touched[n] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      last_pass_updates[s] = 0;
      last_pass_blocks[s] = 0;
    end
    for (int n = 0; n < BLOCKS; n++) begin
      if (!written[c][n]) begin
        continue;
      end
      last_pass_blocks[slice_of_block(n % 32, n / 32)]++;
      for (int i = 0; i < 16; i++) begin
        tx = 4 * (n % 32) + i % 4;
        ty = 4 * (n / 32) + i / 4;
        if (!transform_tile(settings, tx, ty, int'(resolve_depth[n][i]), qx, qy, z)) begin
          continue;
        end
        count_of_tile = 0;
        for (int k = 0; k < 4; k++) begin
          u = qx + (k % 2);
          v = qy + (k / 2);
          if (!quadrant_on_screen(settings, u, v)) begin
            continue;
          end
          target = int'(v >>> 3) * 32 + int'(u >>> 3);
          seen = 1'b0;
          for (int j = 0; j < count_of_tile; j++) begin
            if (blocks_of_tile[j] == target) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            blocks_of_tile[count_of_tile] = target;
            count_of_tile++;
            last_pass_updates[slice_of_block(target % 32, target / 32)]++;
          end
          if (!merge_touched[target]) begin
            merge_touched[target] = 1'b1;
            for (int t = 0; t < 16; t++) begin
              merge_depth[target][t] = 12'd0;
              merge_cover[target][t] = 4'd0;
            end
          end
          tile = int'((v % 8) / 2) * 4 + int'((u % 8) / 2);
          if (merge_depth[target][tile] < 12'(z)) begin
            merge_depth[target][tile] = 12'(z);
          end
          merge_cover[target][tile][2 * int'(v % 2) + int'(u % 2)] = 1'b1;
        end
      end
    end
    for (int y = 0; y < TILE_ROWS; y++) begin
      for (int x = 0; x < TILE_COLUMNS; x++) begin
        target = (y / 4) * 32 + x / 4;
        tile = 4 * (y % 4) + x % 4;
        if (merge_touched[target] && merge_cover[target][tile] == 4'hF) begin
          surface[c][y][x] = merge_depth[target][tile];
        end else begin
          surface[c][y][x] = 12'(FAR);
        end
      end
    end
    screen_width[c] = int'(settings.width);
    screen_height[c] = int'(settings.height);
    clear_next[c] = 1'b1;
  endfunction

  function automatic int count_query(int c, query_t query);
    int count;
    count = 0;
    if (query.x0 > query.x1 || query.y0 > query.y1) begin
      return 0;
    end
    for (int y = int'(query.y0); y <= int'(query.y1); y++) begin
      if (y >= screen_height[c]) begin
        break;
      end
      for (int x = int'(query.x0); x <= int'(query.x1); x++) begin
        if (x >= screen_width[c]) begin
          break;
        end
        if (query.depth <= surface[c][y][x]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int max_written_blocks();
    int most;
    int per_slice [4];
    most = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (!live[c]) begin
        continue;
      end
      for (int s = 0; s < 4; s++) begin
        per_slice[s] = 0;
      end
      for (int n = 0; n < BLOCKS; n++) begin
        if (written[c][n]) begin
          per_slice[slice_of_block(n % 32, n / 32)]++;
        end
      end
      for (int s = 0; s < 4; s++) begin
        most = per_slice[s] > most ? per_slice[s] : most;
      end
    end
    return most;
  endfunction

  // PORT CLOSURES AND PASSES
  function automatic void begin_closure();
    closure_id++;
    closures_begun++;
    closure_start = cycle;
    bound_reported = 1'b0;
    if (starts.size() == 0) begin
      fail("depth_ready and query_ready fell with no frame start outstanding");
      return;
    end
    starts[0].closure = 32'(closure_id);
    last_close_delay = cycle - int'(starts[0].sent_cycle);
    closure_bound = 1500 + 700 * max_written_blocks();
    if (verbose) begin
      note($sformatf("ports closed for frame start %0d, %0d cycles after its flit", closure_id,
                     last_close_delay));
    end
  endfunction

  function automatic void end_closure();
    start_t entry;
    bit overlapped;
    int added;
    bit [CANDIDATES-1:0] previous_live;
    closures_ended++;
    last_closure_length = cycle - closure_start;
    if (verbose) begin
      note($sformatf("ports open after %0d cycles; outcomes open %b", last_closure_length, live));
    end
    overlapped = ring_low_cycle >= closure_start - 80;
    while (starts.size() > 0 && int'(starts[0].closure) == closure_id) begin
      entry = starts.pop_front();
      if (entry.cancelled) begin
        continue;
      end
      passes_run++;
      previous_live = live;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (!previous_live[c]) begin
          continue;
        end
        // A ring reset cancels a start that the core had not loaded
        if (overlapped && !entry.loaded) begin
          added = split_candidate(c);
        end
        apply_pass(c, entry.settings);
      end
      merge_equal_candidates();
      if (verbose) begin
        note($sformatf("pass of blocks per slice %0d %0d %0d %0d, updates per destination %0d %0d %0d %0d",
                       last_pass_blocks[0], last_pass_blocks[1], last_pass_blocks[2],
                       last_pass_blocks[3], last_pass_updates[0], last_pass_updates[1],
                       last_pass_updates[2], last_pass_updates[3]));
      end
    end
  endfunction

  function automatic void core_reset_effect();
    if (phase == PHASE_CLOSED) begin
      // The abandoned pass leaves nothing behind
      while (starts.size() > 0 && int'(starts[0].closure) == closure_id) begin
        void'(starts.pop_front());
      end
      closures_ended++;
    end
    foreach (starts[i]) begin
      starts[i].uncertain = 1'b1;
    end
    uncertain_deadline = 32'h7FFF_FFFF;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (live[c]) begin
        for (int n = 0; n < BLOCKS; n++) begin
          written[c][n] = 1'b0;
        end
        clear_next[c] = 1'b0;
        clear_surface(c);
        // The core copies of the settings return to their reset values
        screen_width[c] = TILE_COLUMNS;
        screen_height[c] = TILE_ROWS;
      end
    end
    merge_equal_candidates();
  endfunction

  // DRIVER STATE
  logic [200:0] depth_fifo [$];
  int depth_rate;
  int depth_bx_limit;
  int depth_by_limit;
  query_t query_fifo [$];
  int query_fifo_kind [$];
  int query_fifo_vector [$];
  int query_mode;
  int query_rate;
  int query_kind;
  int result_mode;
  int result_rate;
  int result_stretch;
  logic [15:0] next_object_id;
  int current_query_kind;
  int current_query_vector;

  function automatic logic [200:0] random_block(int bx_limit, int by_limit);
    logic [200:0] record;
    int base;
    int style;
    int depth;
    record = '0;
    record[200:197] = 4'(driver_random(0, by_limit - 1));
    record[196:192] = 5'(driver_random(0, bx_limit - 1));
    style = driver_random(0, 99);
    base = driver_random(80, 3900);
    for (int i = 0; i < 16; i++) begin
      if (style < 5 || driver_random(0, 99) < 8) begin
        depth = FAR;
      end else if (style < 15) begin
        depth = driver_random(0, 4094);
      end else begin
        depth = base + driver_random(-60, 60);
      end
      record[12 * i +: 12] = 12'(depth);
    end
    return record;
  endfunction

  function automatic logic [11:0] pick_depth(int x0, int y0, int x1, int y1);
    int pick;
    int x;
    int y;
    int depth;
    pick = driver_random(0, 99);
    if (pick < 25) begin
      return 12'(driver_random(0, FAR));
    end
    if (pick < 35) begin
      return pick < 30 ? 12'(FAR) : 12'd0;
    end
    x = x0 <= x1 ? driver_random(x0, x1) : x0;
    y = y0 <= y1 ? driver_random(y0, y1) : y0;
    depth = int'(surface[primary()][y % TILE_ROWS][x % TILE_COLUMNS]) + driver_random(-2, 2);
    depth = depth < 0 ? 0 : depth;
    depth = depth > FAR ? FAR : depth;
    return 12'(depth);
  endfunction

  function automatic query_t random_query(int mode);
    query_t query;
    int x0;
    int y0;
    int x1;
    int y1;
    int pick;
    pick = driver_random(0, 99);
    if (mode == QUERY_MIX) begin
      mode = pick < 75 ? QUERY_SMALL : (pick < 93 ? QUERY_LARGE : (pick < 97 ? QUERY_FULL : QUERY_X3_11));
    end
    case (mode)
      QUERY_LARGE: begin
        x0 = driver_random(0, 127);
        x1 = driver_random(0, 127);
        y0 = driver_random(0, 63);
        y1 = driver_random(0, 63);
        if (driver_random(0, 9) != 0) begin
          if (x0 > x1) begin
            {x0, x1} = {x1, x0};
          end
          if (y0 > y1) begin
            {y0, y1} = {y1, y0};
          end
        end
      end
      QUERY_FULL: begin
        x0 = 0;
        y0 = 0;
        x1 = 127;
        y1 = 63;
      end
      QUERY_X3_11: begin
        x0 = 3;
        x1 = 11;
        y0 = 8 * driver_random(0, 7);
        y1 = y0 + 4;
      end
      QUERY_ONE_BLOCK: begin
        x0 = driver_random(0, 123);
        y0 = driver_random(0, 59);
        x1 = (x0 / 4) * 4 + driver_random(0, 7);
        y1 = (y0 / 4) * 4 + driver_random(0, 7);
        x1 = x1 < x0 ? x0 : (x1 > 127 ? 127 : x1);
        y1 = y1 < y0 ? y0 : (y1 > 63 ? 63 : y1);
      end
      default: begin
        x0 = driver_random(0, 127);
        y0 = driver_random(0, 63);
        x1 = x0 + driver_random(0, 8);
        y1 = y0 + driver_random(0, 4);
        x1 = x1 > 127 ? 127 : x1;
        y1 = y1 > 63 ? 63 : y1;
      end
    endcase
    query.object_id = 16'h0000;
    query.x0 = 7'(x0);
    query.y0 = 6'(y0);
    query.x1 = 7'(x1);
    query.y1 = 6'(y1);
    query.depth = pick_depth(x0, y0, x1, y1);
    return query;
  endfunction

  // CORE DOMAIN MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    expect_t entry;
    query_t query;
    bit depth_fire;
    bit query_fire;
    bit result_fire;
    bit [CANDIDATES-1:0] agree;
    int count;
    int cycles_needed;
    string text;

    cycle++;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d rst %b depth %b/%b query %b/%b %h result %b/%b %h outstanding %0d phase %0d",
               cycle, core_rst_n, depth_valid, depth_ready, query_valid, query_ready, query_data,
               result_valid, result_ready, result_data, outstanding, phase);
    end
    depth_fire = depth_valid && depth_ready;
    query_fire = query_valid && query_ready;
    result_fire = result_valid && result_ready;
    if (!ring_rst_n) begin
      ring_low_cycle = cycle;
    end

    // RESET TRACKING
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        core_reset_effect();
        phase = PHASE_RESET;
      end
      // The reset reaches an output register through the synchronizer and
      // two registers, so an output may hold for three edges. A transfer
      // into the engine there is lost with the rest of the core's state.
      if (core_low_edges >= 4 && (depth_ready || query_ready)) begin
        fail($sformatf("depth_ready %0b query_ready %0b while core_rst_n is low",
                       depth_ready, query_ready));
      end
      if (core_low_edges >= 4 && result_valid) begin
        fail("result_valid high while core_rst_n is low");
      end
    end else if (phase == PHASE_RESET) begin
      judging = 1'b1;
      phase = PHASE_RECOVER;
      core_low_edges = 0;
      release_cycle = cycle;
      uncertain_deadline = cycle + 200;
      expected.delete();
      outstanding = 0;
      front_free = cycle;
      previous_result_stall = 1'b0;
    end

    // Outputs are not judged before the power-on reset has acted
    if (!judging) begin
      depth_fire = 1'b0;
      query_fire = 1'b0;
      result_fire = 1'b0;
    end

    // PORT PHASE
    if (!judging) begin
      // nothing to track yet
    end else if (phase == PHASE_RECOVER) begin
      if (depth_ready) begin
        phase = PHASE_OPEN;
        // First access after the reset: a valid held through the reset is taken here
        first_depth_seen = depth_valid;
        first_query_seen = query_valid && query_ready;
        first_block = int'(depth_data[200:197]) * 32 + int'(depth_data[196:192]);
      end else if (cycle - release_cycle > 6) begin
        if (starts.size() > 0) begin
          phase = PHASE_CLOSED;
          begin_closure();
        end else begin
          fail("depth_ready still low 6 cycles after core_rst_n rose");
          phase = PHASE_OPEN;
        end
      end
    end else if (phase == PHASE_OPEN && !depth_ready) begin
      phase = PHASE_CLOSED;
      begin_closure();
    end else if (phase == PHASE_CLOSED && depth_ready) begin
      phase = PHASE_OPEN;
      end_closure();
    end
    if (phase == PHASE_CLOSED && !bound_reported && cycle - closure_start > closure_bound) begin
      fail($sformatf("ports closed for a frame start for more than %0d cycles", closure_bound));
      bound_reported = 1'b1;
    end
    if (phase == PHASE_OPEN) begin
      while (starts.size() > 0 && starts[0].uncertain && cycle > uncertain_deadline) begin
        void'(starts.pop_front());
      end
    end

    // READY RULES
    if (judging && phase == PHASE_CLOSED && query_ready) begin
      fail("query_ready high while depth_ready is low for a frame start");
    end
    if (phase == PHASE_OPEN && core_rst_n && !query_ready && outstanding < WINDOW_ENTRIES
        && cycle >= front_free + front_slack && cycle - release_cycle > 6) begin
      fail($sformatf("query_ready low with %0d outstanding and the front end idle", outstanding));
    end
    if (core_rst_n && query_fire && outstanding >= WINDOW_ENTRIES) begin
      fail("query accepted with 64 queries outstanding");
    end
    if (judging && core_rst_n && previous_result_stall
        && (!result_valid || result_data != previous_result)) begin
      fail($sformatf("result changed before it was taken: %h then %0b/%h", previous_result,
                     result_valid, result_data));
    end
    previous_result_stall = judging && core_rst_n && result_valid && !result_ready;
    previous_result = result_data;

    // DEPTH TRANSFERS
    if (depth_fire && core_low_edges == 0) begin
      accepted_blocks++;
      apply_depth(depth_data);
    end

    // QUERY TRANSFERS
    if (query_fire && core_low_edges == 0) begin
      query = query_data;
      entry = '0;
      entry.cycle = 32'(cycle);
      entry.object_id = query.object_id;
      entry.query = query;
      entry.kind = 8'(current_query_kind);
      entry.vector_count = 14'(current_query_vector);
      for (int c = 0; c < CANDIDATES; c++) begin
        if (live[c]) begin
          entry.count[c] = 14'(count_query(c, query));
        end
      end
      expected.push_back(entry);
      outstanding++;
      accepted_queries++;
      cycles_needed = query_cycles(int'(query.x0), int'(query.y0), int'(query.x1),
                                   int'(query.y1), compare_tiles > 0 ? compare_tiles : 16);
      front_free = (front_free > cycle ? front_free : cycle) + cycles_needed;
      // The interface leaves the ready's exact cycle after a multi-cycle query
      // open, so the check allows two cycles.
      front_slack = 2;
      if (current_query_kind == KIND_STEADY) begin
        steady_accepted++;
      end
      if (current_query_kind == KIND_RATE) begin
        if (rate_count == 0) begin
          rate_first = cycle;
        end
        rate_count++;
        rate_last = cycle;
      end
    end

    // RESULT TRANSFERS
    if (result_fire && core_low_edges < 4) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %h with no query outstanding", result_data));
      end else begin
        entry = expected.pop_front();
        outstanding--;
        taken_results++;
        agree = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          if (live[c] && entry.count[c] == result_data[13:0]) begin
            agree[c] = 1'b1;
          end
        end
        if (result_data[29:14] != entry.object_id) begin
          fail($sformatf("result object %h, expected %h (query x %0d..%0d y %0d..%0d)",
                         result_data[29:14], entry.object_id, entry.query.x0, entry.query.x1,
                         entry.query.y0, entry.query.y1));
        end else if (agree == '0) begin
          text = "";
          for (int c = 0; c < CANDIDATES; c++) begin
            if (live[c]) begin
              text = {text, $sformatf(" %0d", entry.count[c])};
            end
          end
          fail($sformatf("object %h x %0d..%0d y %0d..%0d depth %0d accepted at cycle %0d: count %0d, expected%s",
                         entry.object_id, entry.query.x0, entry.query.x1, entry.query.y0,
                         entry.query.y1, entry.query.depth, entry.cycle, result_data[13:0], text));
        end else begin
          live = agree;
        end
        if (entry.kind == KIND_VECTOR) begin
          vector_checked++;
          if (entry.vector_count != result_data[13:0]) begin
            fail($sformatf("object %h: count %0d, model vector %0d", entry.object_id,
                           result_data[13:0], entry.vector_count));
          end
          if (entry.vector_count != entry.count[primary()]) begin
            fail($sformatf("bench scoreboard %0d and model vector %0d disagree for object %h",
                           entry.count[primary()], entry.vector_count, entry.object_id));
          end
        end
        if (entry.kind == KIND_STEADY) begin
          steady_count++;
          if (steady_count == steady_skip + 1) begin
            steady_first = cycle;
          end
          steady_last = cycle;
        end
        if (entry.kind == KIND_RATE) begin
          if (rate_results == 0) begin
            rate_result_first = cycle;
          end
          rate_results++;
          rate_result_last = cycle;
        end
        if (entry.kind == KIND_LATENCY) begin
          count = cycle - int'(entry.cycle);
          latency_count++;
          latency_max = count > latency_max ? count : latency_max;
        end
      end
    end

    // DEPTH DRIVER
    if (!depth_valid || depth_ready) begin
      if (depth_fifo.size() > 0) begin
        depth_valid <= 1'b1;
        depth_data <= depth_fifo.pop_front();
      end else if (depth_rate > 0 && driver_random(1, 100) <= depth_rate) begin
        depth_valid <= 1'b1;
        depth_data <= random_block(depth_bx_limit, depth_by_limit);
      end else begin
        depth_valid <= 1'b0;
      end
    end

    // QUERY DRIVER
    if (!query_valid || query_ready) begin
      if (query_fifo.size() > 0) begin
        query = query_fifo.pop_front();
        current_query_kind <= query_fifo_kind.pop_front();
        current_query_vector <= query_fifo_vector.pop_front();
        if (query.object_id == 16'h0000) begin
          query.object_id = next_object_id;
          next_object_id <= next_object_id + 16'd1;
        end
        query_valid <= 1'b1;
        query_data <= query;
      end else if (query_mode != QUERY_NONE && driver_random(1, 100) <= query_rate) begin
        query = random_query(query_mode);
        query.object_id = next_object_id;
        next_object_id <= next_object_id + 16'd1;
        current_query_kind <= query_kind;
        current_query_vector <= 0;
        query_valid <= 1'b1;
        query_data <= query;
      end else begin
        query_valid <= 1'b0;
      end
    end

    // RESULT READY DRIVER
    case (result_mode)
      RESULT_HIGH: result_ready <= 1'b1;
      RESULT_LOW: result_ready <= 1'b0;
      RESULT_RANDOM: result_ready <= driver_random(1, 100) <= result_rate;
      default: begin
        if (result_stretch <= 0) begin
          result_ready <= !result_ready;
          result_stretch = result_ready ? driver_random(100, 400) : driver_random(10, 150);
        end
        result_stretch--;
      end
    endcase
  end

  // RING DRIVER AND MONITOR
  typedef struct packed {
    logic expect_drop;
    logic header;
    logic [15:0] data;
  } flit_t;

  flit_t ring_fifo [$];
  settings_t working;
  bit write_pending;
  logic [7:0] write_address;
  int ring_flits_sent;
  int ring_low_edges;
  int ring_high_edges;
  real last_start_time;
  bit status_trace;
  bit status_header_seen;
  real status_times [$];
  logic [15:0] status_values [$];
  bit read_pending;
  bit read_header_seen;
  bit read_done;
  logic [7:0] read_address;
  logic [15:0] read_value;

  always @(posedge ring_clk) begin
    flit_t flit;
    start_t entry;

    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 1) begin
        working = reset_settings();
        write_pending = 1'b0;
        read_header_seen = 1'b0;
        foreach (starts[i]) begin
          if (int'(starts[i].closure) == 0) begin
            starts[i].uncertain = 1'b1;
          end
        end
        uncertain_deadline = 32'h7FFF_FFFF;
      end
    end else begin
      if (ring_low_edges > 0) begin
        uncertain_deadline = cycle + 200;
      end
      ring_low_edges = 0;
      ring_high_edges++;
    end

    // STATUS TRACE
    if (ring_out_valid && ring_rst_n && status_trace) begin
      if (ring_out_header) begin
        status_header_seen = ring_out_data == {COMMAND_READ, 6'b0, REGISTER_STATUS};
      end else if (status_header_seen) begin
        status_times.push_back($realtime);
        status_values.push_back(ring_out_data);
        status_header_seen = 1'b0;
      end
    end

    // READ ANSWERS
    if (ring_out_valid && ring_rst_n) begin
      if (ring_out_header) begin
        read_header_seen = read_pending && ring_out_data == {COMMAND_READ, 6'b0, read_address};
      end else if (read_header_seen) begin
        read_value = ring_out_data;
        read_done = 1'b1;
        read_pending = 1'b0;
        read_header_seen = 1'b0;
      end
    end

    // FLITS
    ring_in_valid <= 1'b0;
    if (ring_fifo.size() > 0) begin
      flit = ring_fifo.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_header <= flit.header;
      ring_in_data <= flit.data;
      ring_flits_sent++;
      // Flits sent in reset or just after it may be dropped; the bench sends
      // only reads there.
      if (ring_rst_n && ring_high_edges > 8) begin
        if (flit.header) begin
          write_pending = flit.data[15:14] == COMMAND_WRITE;
          write_address = flit.data[7:0];
          if (flit.data[15:14] == COMMAND_START) begin
            last_start_time = $realtime;
            if (!flit.expect_drop) begin
              entry.settings = working;
              entry.closure = phase == PHASE_CLOSED ? 32'(closure_id) : 32'd0;
              entry.sent_cycle = 32'(cycle);
              entry.uncertain = 1'b0;
              entry.loaded = 1'b0;
              entry.cancelled = 1'b0;
              starts.push_back(entry);
            end
          end
        end else if (write_pending) begin
          working = settings_write(working, write_address, flit.data);
          write_pending = 1'b0;
        end
      end
    end
  end

  // CLOCKS
  bit clocks_running = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_running);
    // Odd offset keeps the ring edges away from the core edges' phase
    #(1.337);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // BASIC WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_until_open(int limit);
    int start;
    start = cycle;
    while (phase != PHASE_OPEN && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (phase != PHASE_OPEN) begin
      fail($sformatf("ports not open after %0d cycles", limit));
    end
  endtask

  task automatic wait_depth_sent(int limit);
    int start;
    start = cycle;
    while ((depth_fifo.size() > 0 || depth_valid) && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (depth_fifo.size() > 0 || depth_valid) begin
      fail("depth blocks not accepted in time");
    end
  endtask

  task automatic wait_results(int limit);
    int start;
    start = cycle;
    while ((query_fifo.size() > 0 || query_valid || expected.size() > 0) && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (query_fifo.size() > 0 || query_valid || expected.size() > 0) begin
      fail($sformatf("%0d queries waiting and %0d results outstanding after %0d cycles",
                     query_fifo.size(), expected.size(), limit));
    end
  endtask

  task automatic stop_traffic();
    query_mode = QUERY_NONE;
    depth_rate = 0;
    result_mode = RESULT_HIGH;
    wait_results(20000);
    wait_depth_sent(2000);
  endtask

  // RESETS
  // The readies fall with core_rst_n itself, not at a clock edge.
  task automatic check_readies_fall();
    #(0.05);
    if (depth_ready || query_ready) begin
      fail($sformatf("depth_ready %0b query_ready %0b just after core_rst_n fell", depth_ready,
                     query_ready));
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    #(real'(sequence_random(0, 900)) / 1000.0);
    core_rst_n = 1'b0;
    check_readies_fall();
    #(core_period_ns * real'(cycles) - 0.05);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    #(real'(sequence_random(0, 3900)) / 1000.0);
    ring_rst_n = 1'b0;
    #(ring_period_ns * real'(cycles));
    ring_rst_n = 1'b1;
  endtask

  // In test mode the resets reach the flops past their synchronizers and
  // every clock gate is open. test_mode falls while both resets are still
  // low, so no gated setting takes ring data and the release is synchronized.
  task automatic both_reset_pulse(bit in_test_mode = 1'b0);
    #(real'(sequence_random(0, 3900)) / 1000.0);
    test_mode = in_test_mode;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    check_readies_fall();
    #(core_period_ns * 4.0 - 0.1);
    test_mode = 1'b0;
    #(0.05);
    core_rst_n = 1'b1;
    #(ring_period_ns * 4.0 - core_period_ns * 4.0);
    ring_rst_n = 1'b1;
  endtask

  // RING ACCESS
  task automatic ring_send(logic header, logic [15:0] data, bit expect_drop = 1'b0);
    flit_t flit;
    flit.expect_drop = expect_drop;
    flit.header = header;
    flit.data = data;
    ring_fifo.push_back(flit);
  endtask

  task automatic ring_flush();
    while (ring_fifo.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] value);
    ring_send(1'b1, {COMMAND_WRITE, 6'b0, address});
    ring_send(1'b0, value);
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] value, output bit ok,
                               input logic [15:0] filler = 16'h5A3C);
    int waited;
    ring_flush();
    read_address = address;
    read_done = 1'b0;
    read_header_seen = 1'b0;
    read_pending = 1'b1;
    ring_send(1'b1, {COMMAND_READ, 6'b0, address});
    ring_send(1'b0, filler);
    waited = 0;
    while (!read_done && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = read_done;
    value = read_value;
    read_pending = 1'b0;
  endtask

  task automatic read_status(output int start_count, output int drop_count, output bit busy);
    logic [15:0] value;
    bit ok;
    register_read(REGISTER_STATUS, value, ok);
    if (!ok) begin
      fail("no answer to a status read");
    end
    if (value[15:13] != 3'b000) begin
      fail($sformatf("status bits 15:13 read %b", value[15:13]));
    end
    start_count = int'(value[7:0]);
    drop_count = int'(value[11:8]);
    busy = value[12];
  endtask

  task automatic wait_hold_free(output int start_count, output int drop_count);
    bit busy;
    int tries;
    tries = 0;
    busy = 1'b1;
    while (busy && tries < 400) begin
      read_status(start_count, drop_count, busy);
      tries++;
    end
    if (busy) begin
      fail("status hold busy never returned to 0");
    end
  endtask

  task automatic check_register(logic [7:0] address);
    logic [15:0] value;
    bit ok;
    register_read(address, value, ok);
    if (!ok) begin
      fail($sformatf("no answer to a read of register %h", address));
    end else if (value != settings_register(working, int'(address))) begin
      fail($sformatf("register %h reads %h, expected %h", address, value,
                     settings_register(working, int'(address))));
    end
  endtask

  task automatic check_all_registers();
    logic [15:0] value;
    bit ok;
    for (int address = 0; address < 15; address++) begin
      check_register(8'(address));
    end
    register_read(8'h0F, value, ok, 16'h1234);
    if (!ok || value != 16'h1234) begin
      fail($sformatf("read of unused address 0x0F returned %h, expected the data flit 1234", value));
    end
    register_read(8'hA7, value, ok, 16'hC0DE);
    if (!ok || value != 16'hC0DE) begin
      fail($sformatf("read of unused address 0xA7 returned %h, expected the data flit C0DE", value));
    end
  endtask

  task automatic write_settings(settings_t settings);
    for (int address = 0; address < 15; address++) begin
      if (settings_register(settings, address) != settings_register(working, address)
          || sequence_random(0, 3) == 0) begin
        register_write(8'(address), settings_register(settings, address));
      end
    end
    ring_flush();
  endtask

  // Frame start protocol of the interface, with checks on the status.
  task automatic frame_start(bit wait_pass);
    int start_before;
    int drop_before;
    int start_now;
    int drop_now;
    int tries;
    bit busy;
    int closures_before;
    wait_hold_free(start_before, drop_before);
    closures_before = closures_ended;
    ring_send(1'b1, {COMMAND_START, 14'b0});
    ring_flush();
    start_now = start_before;
    tries = 0;
    while (start_now == start_before && tries < 200) begin
      read_status(start_now, drop_now, busy);
      tries++;
    end
    if (start_now != ((start_before + 1) % 256)) begin
      fail($sformatf("start count %0d after a frame start, was %0d", start_now, start_before));
    end
    if (drop_now != drop_before) begin
      fail($sformatf("drop count moved from %0d to %0d on an accepted frame start", drop_before,
                     drop_now));
    end
    if (phase == PHASE_CLOSED && !busy && starts.size() > 0 && int'(starts[0].closure) == closure_id) begin
      starts[0].loaded = 1'b1;
    end
    if (wait_pass) begin
      while (closures_ended == closures_before && phase != PHASE_RESET) begin
        @(posedge core_clk);
      end
      wait_until_open(20);
    end
  endtask

  // SETTINGS OF A FRAME
  function automatic settings_t random_view(int width, int height);
    settings_t settings;
    settings = reset_settings();
    settings.matrix[0] = 16'(32'h1000 + sequence_random(-256, 256));
    settings.matrix[1] = 16'(sequence_random(-96, 96));
    settings.matrix[2] = 16'(sequence_random(-4, 4));
    settings.matrix[3] = 16'(sequence_random(-40, 40));
    settings.matrix[4] = 16'(sequence_random(-96, 96));
    settings.matrix[5] = 16'(32'h1000 + sequence_random(-256, 256));
    settings.matrix[6] = 16'(sequence_random(-4, 4));
    settings.matrix[7] = 16'(sequence_random(-40, 40));
    settings.matrix[8] = 16'(sequence_random(-3, 3));
    settings.matrix[9] = 16'(sequence_random(-3, 3));
    settings.matrix[10] = 16'(32'h1000 + sequence_random(-128, 128));
    settings.matrix[11] = 16'(sequence_random(-100, 100));
    settings.bias = 16'(sequence_random(0, 40));
    settings.width = 8'(width);
    settings.height = 7'(height);
    return settings;
  endfunction

  function automatic settings_t translation(int dx, int dy, int dz);
    settings_t settings;
    settings = reset_settings();
    settings.matrix[3] = 16'(dx);
    settings.matrix[7] = 16'(dy);
    settings.matrix[11] = 16'(dz);
    return settings;
  endfunction

  // QUERY HELPERS
  task automatic push_query(query_t query, int kind, int vector_count);
    query_fifo.push_back(query);
    query_fifo_kind.push_back(kind);
    query_fifo_vector.push_back(vector_count);
  endtask

  function automatic query_t make_query(int x0, int y0, int x1, int y1, int depth);
    query_t query;
    query.object_id = 16'h0000;
    query.x0 = 7'(x0);
    query.y0 = 6'(y0);
    query.x1 = 7'(x1);
    query.y1 = 6'(y1);
    query.depth = 12'(depth);
    return query;
  endfunction

  // Two single-tile queries a tile pin its depth exactly.
  task automatic probe_region(int x0, int y0, int x1, int y1);
    int depth;
    for (int y = y0; y <= y1; y++) begin
      for (int x = x0; x <= x1; x++) begin
        depth = int'(surface[primary()][y][x]);
        push_query(make_query(x, y, x, y, depth), KIND_RANDOM, 0);
        if (depth < FAR) begin
          push_query(make_query(x, y, x, y, depth + 1), KIND_RANDOM, 0);
        end
      end
    end
  endtask

  task automatic probe_screen();
    push_query(make_query(0, 0, 127, 63, FAR), KIND_RANDOM, 0);
    push_query(make_query(0, 0, 127, 63, 0), KIND_RANDOM, 0);
    push_query(make_query(0, 0, 127, 63, sequence_random(1, 4094)), KIND_RANDOM, 0);
    push_query(make_query(0, 0, 127, 0, 0), KIND_RANDOM, 0);
    push_query(make_query(0, 0, 0, 63, 0), KIND_RANDOM, 0);
  endtask

  // Probes the tiles of a few written resolve blocks, where a small view
  // change puts the reprojected depth.
  task automatic probe_written(int count);
    int picked;
    int number;
    picked = 0;
    for (int attempt = 0; attempt < 2000 && picked < count; attempt++) begin
      number = sequence_random(0, BLOCKS - 1);
      if (written[primary()][number]) begin
        probe_region(4 * (number % 32), 4 * (number / 32), 4 * (number % 32) + 3,
                     4 * (number / 32) + 3);
        picked++;
      end
    end
  endtask

  // Sends queries that tell apart the outcomes still open.
  task automatic resolve_candidates();
    int a;
    int b;
    bit found;
    int depth;
    for (int attempt = 0; attempt < 6 && $countones(live) > 1; attempt++) begin
      a = -1;
      b = -1;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (live[c] && a < 0) begin
          a = c;
        end else if (live[c] && b < 0) begin
          b = c;
        end
      end
      found = 1'b0;
      if (screen_width[a] != screen_width[b] || screen_height[a] != screen_height[b]) begin
        push_query(make_query(0, 0, 127, 0, 0), KIND_RANDOM, 0);
        push_query(make_query(0, 0, 0, 63, 0), KIND_RANDOM, 0);
        found = 1'b1;
      end
      for (int y = 0; y < TILE_ROWS && !found; y++) begin
        for (int x = 0; x < TILE_COLUMNS && !found; x++) begin
          if (x < screen_width[a] && y < screen_height[a] && surface[a][y][x] != surface[b][y][x]) begin
            depth = surface[a][y][x] > surface[b][y][x] ? int'(surface[a][y][x]) : int'(surface[b][y][x]);
            push_query(make_query(x, y, x, y, depth), KIND_RANDOM, 0);
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        break;
      end
      wait_results(3000);
    end
  endtask

  // After a core reset with both inputs offered throughout: both were taken
  // in the first ready cycle, and the block is reprojected by the next pass.
  task automatic check_first_access();
    if (!first_depth_seen || !first_query_seen) begin
      fail($sformatf("first ready cycle after a core reset: depth taken %0b, query taken %0b",
                     first_depth_seen, first_query_seen));
    end
    stop_traffic();
    write_settings(translation(sequence_random(-8, 8), sequence_random(-8, 8), 0));
    frame_start(1'b1);
    probe_region(4 * (first_block % 32), 4 * (first_block / 32), 4 * (first_block % 32) + 3,
                 4 * (first_block / 32) + 3);
    wait_results(3000);
  endtask

  task automatic send_blocks(int count, int bx_limit, int by_limit);
    for (int i = 0; i < count; i++) begin
      depth_fifo.push_back(random_block(bx_limit, by_limit));
    end
  endtask

  function automatic logic [200:0] block_record(int bx, int by, int depth);
    logic [200:0] record;
    record = '0;
    record[200:197] = 4'(by);
    record[196:192] = 5'(bx);
    for (int i = 0; i < 16; i++) begin
      record[12 * i +: 12] = 12'(depth);
    end
    return record;
  endfunction

  task automatic traffic(int mode, int rate, int depth_percent, int ready_mode);
    query_mode = mode;
    query_rate = rate;
    depth_rate = depth_percent;
    result_mode = ready_mode;
    result_rate = 60;
  endtask

  // Two full-screen queries give results N cycles apart: 64, 104 or 128 for
  // COMPARE_TILES of 32, 20 or 16.
  task automatic measure_compare_tiles();
    int gap;
    compare_tiles = 0;
    rate_results = 0;
    push_query(make_query(0, 0, 127, 63, 0), KIND_RATE, 0);
    push_query(make_query(0, 0, 127, 63, FAR), KIND_RATE, 0);
    wait_results(1000);
    gap = rate_result_last - rate_result_first;
    if (rate_results != 2) begin
      fail("no results for the COMPARE_TILES measurement");
    end else if (gap >= 64 && gap <= 66) begin
      compare_tiles = 32;
    end else if (gap >= 104 && gap <= 106) begin
      compare_tiles = 20;
    end else if (gap >= 128 && gap <= 130) begin
      compare_tiles = 16;
    end else begin
      fail($sformatf("full-screen results %0d cycles apart fit no COMPARE_TILES of 16, 20 or 32", gap));
    end
    $display("note: full-screen results %0d cycles apart, COMPARE_TILES %0d", gap, compare_tiles);
    checker_compare_tiles = compare_tiles;
    rate_results = 0;
    rate_count = 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int figure;
    send_blocks(256, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    query_kind = KIND_STEADY;
    steady_skip = 32;
    traffic(QUERY_SMALL, 100, 30, RESULT_HIGH);
    while (steady_accepted < 6000) begin
      @(posedge core_clk);
    end
    query_mode = QUERY_NONE;
    query_kind = KIND_RANDOM;
    stop_traffic();
    if (steady_count - steady_skip < 2 || steady_last == steady_first) begin
      fail("no steady window of results");
    end else begin
      figure = 1000 * (steady_count - steady_skip - 1) / (steady_last - steady_first);
      $display("FIGURE queries_per_kcycle %0d", figure);
      if (compare_tiles >= 20 && figure != 1000) begin
        fail($sformatf("%0d results per 1000 cycles for objects within 128x64 pixels, expected 1000",
                       figure));
      end
    end
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    query_t query;
    int x;
    int y;
    send_blocks(96, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    result_mode = RESULT_HIGH;
    for (int i = 0; i < 48; i++) begin
      case (i % 4)
        0: query = make_query(sequence_random(0, 127), sequence_random(0, 63), 0, 0, 0);
        1: begin
          x = 8 * sequence_random(0, 15);
          y = 8 * sequence_random(0, 7);
          query = make_query(x, y, x + 7, y + 7, 0);
        end
        2: begin
          x = 4 * sequence_random(0, 30) + sequence_random(0, 3);
          y = 4 * sequence_random(0, 14) + sequence_random(0, 3);
          query = make_query(x, y, (x / 4) * 4 + 4 + sequence_random(0, 3),
                             (y / 4) * 4 + 4 + sequence_random(0, 3), 0);
        end
        default: query = make_query(120, 56, 127, 63, 0);
      endcase
      if (i % 4 == 0) begin
        query.x1 = query.x0;
        query.y1 = query.y0;
      end
      query.depth = pick_depth(int'(query.x0), int'(query.y0), int'(query.x1), int'(query.y1));
      push_query(query, KIND_LATENCY, 0);
      wait_results(200);
      core_cycles(sequence_random(1, 6));
    end
    if (latency_count == 0) begin
      fail("no latency measured");
    end else begin
      $display("FIGURE query_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("query latency %0d cycles, the limit is %0d", latency_max, LATENCY_LIMIT));
      end
    end
  endtask

  // TEST: LARGE RECTANGLES
  task automatic test_large();
    int first;
    int last;
    int needed;
    send_blocks(200, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    traffic(QUERY_LARGE, 100, 0, RESULT_HIGH);
    while (accepted_queries < 250) begin
      @(posedge core_clk);
    end
    query_mode = QUERY_NONE;
    wait_results(30000);

    // Back-to-back full-screen queries take N cycles each
    for (int i = 0; i < 12; i++) begin
      push_query(make_query(0, 0, 127, 63, sequence_random(0, FAR)), KIND_RATE, 0);
    end
    wait_results(10000);
    needed = query_cycles(0, 0, 127, 63, compare_tiles);
    first = rate_result_last - rate_result_first;
    $display("note: 12 full-screen results over %0d cycles, N = %0d", first, needed);
    if (first < 11 * needed - 2 || first > 11 * needed + 12) begin
      fail($sformatf("12 full-screen results took %0d cycles, expected %0d", first, 11 * needed));
    end

    // Smaller screen clips the rectangles
    send_blocks(60, 25, 13);
    wait_depth_sent(2000);
    write_settings(random_view(100, 50));
    frame_start(1'b1);
    traffic(QUERY_MIX, 100, 20, RESULT_RANDOM);
    while (accepted_queries < 600) begin
      @(posedge core_clk);
    end
    stop_traffic();
    probe_screen();
    wait_results(3000);
  endtask

  // TEST: FRONT END READY
  // A query of more than one cycle alone in the front end leaves query_ready
  // high through its broadcast (interface, section "Ready rules").
  task automatic test_front_ready();
    query_t query;
    int needed;
    int taken;
    int low;
    stop_traffic();
    wait_results(30000);
    result_mode = RESULT_HIGH;
    core_cycles(4);
    for (int i = 0; i < 16; i++) begin
      query = make_query(0, 4 * sequence_random(0, 7), 16 * sequence_random(2, 8) - 1,
                         4 * sequence_random(8, 15) + 3, 0);
      query.depth = pick_depth(int'(query.x0), int'(query.y0), int'(query.x1), int'(query.y1));
      needed = query_cycles(int'(query.x0), int'(query.y0), int'(query.x1), int'(query.y1),
                            compare_tiles);
      taken = accepted_queries;
      push_query(query, KIND_RANDOM, 0);
      while (accepted_queries == taken) begin
        @(negedge core_clk);
      end
      low = 0;
      for (int k = 0; k < needed + 2; k++) begin
        @(negedge core_clk);
        if (!query_ready) begin
          low++;
        end
      end
      if (low > 0) begin
        fail($sformatf("query_ready low in %0d of %0d cycles while a %0d-cycle query was broadcast with no query behind it",
                       low, needed + 2, needed));
      end
      wait_results(needed + 40);
    end
  endtask

  // TEST: BACK PRESSURE
  task automatic test_backpressure();
    int closures_before;
    send_blocks(120, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    traffic(QUERY_MIX, 70, 20, RESULT_STRETCH);
    while (accepted_queries < 900) begin
      @(posedge core_clk);
    end

    // Window full
    traffic(QUERY_SMALL, 100, 0, RESULT_LOW);
    core_cycles(300);
    if (outstanding != WINDOW_ENTRIES) begin
      fail($sformatf("%0d queries outstanding after 300 cycles of result_ready low, expected 64",
                     outstanding));
    end
    if (query_ready) begin
      fail("query_ready high with 64 queries outstanding");
    end

    // A frame start with the window full and result_ready low
    send_blocks(40, 32, 16);
    wait_depth_sent(2000);
    closures_before = closures_ended;
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    if (closures_ended == closures_before || result_ready) begin
      fail("pass did not end while result_ready was held low");
    end
    core_cycles(50);
    traffic(QUERY_MIX, 90, 30, RESULT_RANDOM);
    result_rate = 30;
    while (accepted_queries < 1800) begin
      @(posedge core_clk);
    end
    traffic(QUERY_SMALL, 100, 0, RESULT_RANDOM);
    result_rate = 95;
    core_cycles(600);
    stop_traffic();
  endtask

  // TEST: EACH RESET ALONE
  task automatic test_reset_alone();
    logic [15:0] value;
    bit ok;
    int start_count;
    int drop_count;
    int pending_start_count;
    int pending_drop_count;
    bit busy;
    send_blocks(100, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);

    // Core reset in mid-traffic
    for (int i = 0; i < 3; i++) begin
      traffic(QUERY_MIX, 100, 100, RESULT_RANDOM);
      core_cycles(sequence_random(150, 400));
      core_reset_pulse(4);
      core_cycles(40);
      traffic(QUERY_SMALL, 100, 0, RESULT_HIGH);
      core_cycles(100);
      stop_traffic();
      probe_screen();
      wait_results(3000);
      check_first_access();
    end

    // Core reset in mid-pass
    send_blocks(200, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b0);
    traffic(QUERY_SMALL, 100, 100, RESULT_HIGH);
    core_cycles(sequence_random(100, 800));
    if (phase != PHASE_CLOSED) begin
      fail("pass ended before the core reset of the mid-pass case");
    end
    core_reset_pulse(4);
    core_cycles(60);
    stop_traffic();
    probe_screen();
    wait_results(3000);
    check_first_access();
    send_blocks(30, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    probe_screen();
    probe_region(40, 20, 47, 27);
    wait_results(3000);

    // Ring reset in mid-traffic, a write during it, reads right after it
    traffic(QUERY_MIX, 100, 50, RESULT_RANDOM);
    for (int address = 0; address < 15; address++) begin
      register_write(8'(address), 16'(sequence_random(0, 65535)));
    end
    ring_cycles(sequence_random(3, 20));
    fork
      ring_reset_pulse(4);
      begin
        ring_cycles(2);
        register_write(REGISTER_BIAS, 16'h0777);
      end
    join
    ring_fifo.delete();
    for (int i = 1; i <= 8; i++) begin
      register_read(REGISTER_BIAS, value, ok, 16'hBEEF);
      if (ok && value != 16'h0000) begin
        fail($sformatf("bias reads %h after a ring reset, expected 0", value));
      end
      if (!ok && i > 3) begin
        fail("no answer to a read sent 6 ring cycles after ring_rst_n rose");
      end
    end
    working = reset_settings();
    check_all_registers();
    read_status(start_count, drop_count, busy);
    if (start_count != 0 || drop_count != 0 || busy) begin
      fail($sformatf("status after a ring reset: start %0d drop %0d busy %0b", start_count,
                     drop_count, busy));
    end
    stop_traffic();

    // Ring reset in mid-pass after the settings loaded
    send_blocks(200, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b0);
    read_status(start_count, drop_count, busy);
    if (phase == PHASE_CLOSED && !busy && starts.size() > 0) begin
      starts[0].loaded = 1'b1;
    end else begin
      fail("hold set not released during a long pass");
    end
    ring_reset_pulse(4);
    wait_until_open(20000);
    probe_region(0, 0, 11, 7);
    probe_screen();
    wait_results(3000);

    // Ring reset right after the ports closed
    send_blocks(60, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b0);
    ring_reset_pulse(4);
    wait_until_open(20000);
    probe_screen();
    wait_results(3000);
    resolve_candidates();

    // Ring reset while the drain waits for a full-screen query
    send_blocks(40, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    wait_hold_free(start_count, drop_count);
    for (int i = 0; i < 6; i++) begin
      push_query(make_query(0, 0, 127, 63, sequence_random(0, FAR)), KIND_RANDOM, 0);
    end
    core_cycles(40);
    ring_send(1'b1, {COMMAND_START, 14'b0});
    while (phase == PHASE_OPEN) begin
      @(posedge core_clk);
    end
    if (front_free - cycle > 30 && starts.size() > 0) begin
      starts[0].cancelled = 1'b1;
      ring_reset_pulse(4);
      wait_until_open(200);
      if (last_closure_length > 100) begin
        fail($sformatf("ring reset during a drain: ports reopened after %0d cycles", last_closure_length));
      end
    end else begin
      fail("bench: the drain case did not close the ports during a full-screen query");
    end
    wait_results(3000);
    working = reset_settings();
    probe_written(3);
    probe_screen();
    wait_results(3000);

    // Core reset while a frame start waits behind a pass. The reset falls
    // just after a ring edge in the first round, so the ring side withdraws
    // the request as late as it can.
    for (int round = 0; round < 4; round++) begin
      send_blocks(160, 32, 16);
      wait_depth_sent(3000);
      write_settings(random_view(128, 64));
      frame_start(1'b0);
      wait_hold_free(start_count, drop_count);
      write_settings(random_view(128, 64));
      ring_send(1'b1, {COMMAND_START, 14'b0});
      ring_flush();
      ring_cycles(8);
      read_status(pending_start_count, pending_drop_count, busy);
      if (phase != PHASE_CLOSED || !busy) begin
        fail("bench: the pass ended before the pending frame start reached the core");
      end
      @(posedge ring_clk);
      #(0.1 + 1.25 * real'(round));
      core_rst_n = 1'b0;
      #(core_period_ns * 4.0);
      core_rst_n = 1'b1;
      core_cycles(40);
      if (phase != PHASE_OPEN) begin
        fail("ports closed after a core reset that withdrew a pending frame start");
      end
      wait_hold_free(pending_start_count, pending_drop_count);
      if (pending_start_count != start_count || pending_drop_count != drop_count) begin
        fail($sformatf("pending start withdrawn by a core reset: start count %0d -> %0d, drop count %0d -> %0d",
                       start_count, pending_start_count, drop_count, pending_drop_count));
      end
      probe_screen();
      wait_results(3000);
      send_blocks(20, 32, 16);
      wait_depth_sent(2000);
      frame_start(1'b1);
      probe_written(2);
      probe_screen();
      wait_results(3000);
    end

    // Core reset with ring traffic in flight
    traffic(QUERY_SMALL, 80, 50, RESULT_HIGH);
    register_write(REGISTER_BIAS, 16'h0033);
    fork
      core_reset_pulse(4);
      ring_flush();
    join
    check_register(REGISTER_BIAS);
    stop_traffic();
    probe_screen();
    wait_results(3000);
  endtask

  // TEST: BOTH RESETS FROM RANDOM STATES
  task automatic test_reset_both();
    int start_count;
    int drop_count;
    bit busy;
    for (int round = 0; round < 6; round++) begin
      send_blocks(sequence_random(10, 150), 32, 16);
      traffic(QUERY_MIX, sequence_random(50, 100), sequence_random(0, 100),
              sequence_random(0, 2));
      core_cycles(sequence_random(100, 600));
      if (round % 2 == 1) begin
        write_settings(random_view(128, 64));
        wait_hold_free(start_count, drop_count);
        ring_send(1'b1, {COMMAND_START, 14'b0});
        ring_flush();
        core_cycles(sequence_random(0, 400));
      end
      traffic(QUERY_SMALL, 100, 100, RESULT_RANDOM);
      both_reset_pulse(round >= 4);
      ring_fifo.delete();
      working = reset_settings();
      read_pending = 1'b0;
      core_cycles(30);
      stop_traffic();
      probe_screen();
      wait_results(3000);
      resolve_candidates();
      read_status(start_count, drop_count, busy);
      if (start_count != 0 || drop_count != 0) begin
        fail($sformatf("status after both resets: start %0d drop %0d", start_count, drop_count));
      end
      check_all_registers();
      wait_hold_free(start_count, drop_count);
      // Frame start with no depth blocks after reset
      frame_start(1'b1);
      probe_screen();
      wait_results(3000);
    end
  endtask

  // Time from a frame-start flit to the first status read that shows hold
  // busy low again, with reads back to back every two ring cycles. The read
  // samples the status one ring cycle before its answer leaves the ring.
  function automatic real handshake_end(real sent);
    bit busy_seen;
    busy_seen = 1'b0;
    foreach (status_values[i]) begin
      if (status_values[i][12]) begin
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        return status_times[i] - ring_period_ns - sent;
      end
    end
    return -1.0;
  endfunction

  task automatic measure_handshake(output real handshake_ns);
    int start_count;
    int drop_count;
    real sent;
    wait_hold_free(start_count, drop_count);
    status_times.delete();
    status_values.delete();
    status_trace = 1'b1;
    ring_send(1'b1, {COMMAND_START, 14'b0});
    for (int i = 0; i < 40; i++) begin
      ring_send(1'b1, {COMMAND_READ, 6'b0, REGISTER_STATUS});
      ring_send(1'b0, 16'h0000);
    end
    ring_flush();
    sent = last_start_time;
    ring_cycles(12);
    status_trace = 1'b0;
    wait_until_open(20000);
    handshake_ns = handshake_end(sent);
  endtask

  // TEST: RESET SWEEP OVER A FRAME START
  task automatic test_sweep();
    int start_count;
    int drop_count;
    real delay;
    real step;
    int rounds;
    settings_t settings;
    int start_after;
    int drop_after;
    real handshake_ns;
    step = core_period_ns * 0.93;
    rounds = 100;
    traffic(QUERY_MIX, 100, 60, RESULT_RANDOM);
    core_cycles(500);
    stop_traffic();

    // The rounds must cover the whole frame-start handshake, from the flit
    // to the release of the hold sets, in which every crossing is used.
    measure_handshake(handshake_ns);
    $display("note: frame-start handshake %0.1f ns after the flit; the sweep covers %0.1f ns",
             handshake_ns, step * real'(rounds - 1));
    if (handshake_ns < 0.0 || handshake_ns + ring_period_ns * 2.0 > step * real'(rounds - 1)) begin
      fail($sformatf("the reset sweep covers %0.1f ns, the handshake takes %0.1f ns and two ring cycles",
                     step * real'(rounds - 1), handshake_ns));
    end

    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 4; i++) begin
        depth_fifo.push_back(random_block(32, 16));
      end
      wait_depth_sent(200);
      settings = working;
      settings.matrix[3] = 16'(sequence_random(-30, 30));
      settings.matrix[7] = 16'(sequence_random(-30, 30));
      settings.matrix[11] = 16'(sequence_random(-60, 60));
      write_settings(settings);
      wait_hold_free(start_count, drop_count);
      traffic(QUERY_SMALL, 40, 0, RESULT_HIGH);
      ring_send(1'b1, {COMMAND_START, 14'b0});
      ring_flush();
      delay = step * real'(round) - ($realtime - last_start_time);
      if (delay > 0.0) begin
        #(delay);
      end
      if (reset_kind == "ring") begin
        ring_reset_pulse(4);
      end else if (reset_kind == "both") begin
        both_reset_pulse();
      end else begin
        core_reset_pulse(4);
      end
      if (reset_kind != "core") begin
        ring_fifo.delete();
        working = reset_settings();
      end
      core_cycles(20);
      query_mode = QUERY_NONE;
      wait_until_open(20000);
      probe_screen();
      wait_results(3000);
      resolve_candidates();
      while (cycle < uncertain_deadline) begin
        @(posedge core_clk);
      end
      wait_until_open(20000);

      // A core reset leaves one start, one drop or neither; a ring reset
      // clears both counters and admits nothing after it
      wait_hold_free(start_after, drop_after);
      if (reset_kind == "core") begin
        if ((start_after - start_count + 256) % 256 + (drop_after - drop_count + 16) % 16 > 1) begin
          fail($sformatf("round %0d: core reset moved start count %0d -> %0d and drop count %0d -> %0d",
                         round, start_count, start_after, drop_count, drop_after));
        end
      end else if (start_after != 0 || drop_after != 0) begin
        fail($sformatf("round %0d: start count %0d and drop count %0d after a ring reset", round,
                       start_after, drop_after));
      end
    end
    wait_hold_free(start_count, drop_count);
    send_blocks(40, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    probe_screen();
    probe_region(60, 30, 67, 35);
    wait_results(3000);
  endtask

  // TEST: REPROJECTION AGAINST THE MODEL'S VECTORS
  localparam int VECTOR_FRAMES = 3;

  logic [15:0] vector_sizes [3 * VECTOR_FRAMES];
  logic [23:0] vector_settings [64];
  logic [200:0] vector_depth [1024];
  logic [53:0] vector_queries [4096];
  logic [29:0] vector_results [4096];

  task automatic test_reproject();
    int setting_index;
    int depth_index;
    int query_index;
    query_t query;
    $readmemh("tests/cases/reproject_sizes.hex", vector_sizes);
    $readmemh("tests/cases/reproject_settings.hex", vector_settings);
    $readmemh("tests/cases/reproject_depth.hex", vector_depth);
    $readmemh("tests/cases/reproject_queries.hex", vector_queries);
    $readmemh("tests/cases/reproject_results.hex", vector_results);
    setting_index = 0;
    depth_index = 0;
    query_index = 0;
    result_mode = RESULT_HIGH;
    for (int frame = 0; frame < VECTOR_FRAMES; frame++) begin
      for (int i = 0; i < int'(vector_sizes[3 * frame]); i++) begin
        register_write(vector_settings[setting_index][23:16], vector_settings[setting_index][15:0]);
        setting_index++;
      end
      ring_flush();
      for (int i = 0; i < int'(vector_sizes[3 * frame + 1]); i++) begin
        depth_fifo.push_back(vector_depth[depth_index]);
        depth_index++;
      end
      wait_depth_sent(3000);
      frame_start(1'b1);
      for (int i = 0; i < int'(vector_sizes[3 * frame + 2]); i++) begin
        query = vector_queries[query_index];
        push_query(query, KIND_VECTOR, int'(vector_results[query_index][13:0]));
        query_index++;
      end
      wait_results(20000);
    end
    if (vector_checked != query_index || query_index == 0) begin
      fail($sformatf("%0d of %0d model vectors checked", vector_checked, query_index));
    end
    $display("note: %0d results checked against the model's vectors", vector_checked);
  endtask

  // TEST: FRAME STARTS, DRAIN AND SETTINGS
  task automatic test_frame();
    int start_before;
    int drop_before;
    int start_now;
    int drop_now;
    bit busy;
    int closures_before;
    int passes_before;
    settings_t settings;

    send_blocks(64, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);

    // Frame start under full-rate queries and depth blocks
    depth_bx_limit = 12;
    depth_by_limit = 6;
    for (int round = 0; round < 3; round++) begin
      traffic(round == 1 ? QUERY_MIX : QUERY_SMALL, 100, 100, RESULT_HIGH);
      core_cycles(200);
      write_settings(random_view(128, 64));
      frame_start(1'b1);
      $display("note: ports closed %0d cycles after the frame-start flit, for %0d cycles",
               last_close_delay, last_closure_length);
      if (last_close_delay > 120) begin
        fail($sformatf("ports closed %0d cycles after the frame-start flit", last_close_delay));
      end
      core_cycles(300);
    end
    stop_traffic();
    depth_bx_limit = 32;
    depth_by_limit = 16;

    // Coefficient written in the ring cycle before the frame start
    send_blocks(24, 32, 16);
    wait_depth_sent(2000);
    settings = working;
    settings.matrix[11] = 16'h00FF;
    write_settings(settings);
    frame_start(1'b1);
    for (int round = 0; round < 4; round++) begin
      wait_hold_free(start_before, drop_before);
      if (round < 2) begin
        register_write(8'h0B, round == 0 ? 16'h0100 : 16'h00FF);
        ring_send(1'b1, {COMMAND_START, 14'b0});
      end else begin
        // A write in the ring cycle after the flit belongs to the next frame
        ring_send(1'b1, {COMMAND_START, 14'b0});
        register_write(round == 2 ? 8'h0B : 8'h03, 16'h0100);
      end
      ring_flush();
      while (phase == PHASE_OPEN) begin
        @(posedge core_clk);
      end
      wait_until_open(20000);
      probe_written(3);
      probe_screen();
      wait_results(3000);
    end

    // Two frame starts back to back: the second is dropped and counted, and
    // the drop count wraps at 16
    for (int gap = 0; gap < 17; gap++) begin
      wait_hold_free(start_before, drop_before);
      settings = working;
      settings.matrix[11] = 16'(sequence_random(-50, 50));
      write_settings(settings);
      closures_before = closures_ended;
      ring_send(1'b1, {COMMAND_START, 14'b0});
      if (gap % 3 == 2) begin
        register_write(8'h0B, 16'h0040);
      end else if (gap % 3 == 1) begin
        ring_send(1'b1, 16'h0000);
      end
      ring_send(1'b1, {COMMAND_START, 14'b0}, 1'b1);
      ring_flush();
      wait_hold_free(start_now, drop_now);
      wait_until_open(20000);
      if (start_now != (start_before + 1) % 256 || drop_now != (drop_before + 1) % 16) begin
        fail($sformatf("back-to-back frame starts: start count %0d -> %0d, drop count %0d -> %0d",
                       start_before, start_now, drop_before, drop_now));
      end
      if (closures_ended != closures_before + 1) begin
        fail("back-to-back frame starts did not give exactly one pass");
      end
      if (gap < 3) begin
        probe_written(3);
        wait_results(3000);
      end
      if (gap == 2) begin
        send_blocks(4, 32, 16);
        wait_depth_sent(200);
      end
    end

    // Frame start during a pass, with ring writes during the pass
    send_blocks(160, 32, 16);
    wait_depth_sent(3000);
    write_settings(random_view(128, 64));
    closures_before = closures_ended;
    passes_before = passes_run;
    frame_start(1'b0);
    wait_hold_free(start_before, drop_before);
    if (phase != PHASE_CLOSED) begin
      fail("pass over 30 blocks a slice ended before its hold sets were released");
    end
    settings = random_view(128, 64);
    settings.matrix[3] = 16'sd24;
    write_settings(settings);
    ring_send(1'b1, {COMMAND_START, 14'b0});
    ring_flush();
    check_all_registers();
    if (phase != PHASE_CLOSED) begin
      fail("pass over 30 blocks a slice ended before the pending frame start was sent");
    end
    wait_until_open(40000);
    read_status(start_now, drop_now, busy);
    if (closures_ended != closures_before + 1 || passes_run != passes_before + 2) begin
      fail("frame start during a pass did not run as a pending pass behind it");
    end
    if (start_now != (start_before + 1) % 256 || drop_now != drop_before) begin
      fail($sformatf("pending start: start count %0d -> %0d, drop count %0d -> %0d", start_before,
                     start_now, drop_before, drop_now));
    end
    probe_written(4);
    probe_screen();
    traffic(QUERY_MIX, 100, 0, RESULT_HIGH);
    core_cycles(500);
    stop_traffic();

    // Ring writes during a pass go to the working sets only
    send_blocks(100, 32, 16);
    wait_depth_sent(3000);
    write_settings(random_view(128, 64));
    frame_start(1'b0);
    settings = random_view(128, 64);
    write_settings(settings);
    check_all_registers();
    wait_until_open(40000);
    probe_written(3);
    wait_results(3000);
    frame_start(1'b1);
    probe_written(3);
    probe_screen();
    wait_results(3000);
  endtask

  // TEST: REVIEW CASES ON PASS END, WRITTEN BITS AND RATE
  task automatic last_update_case(int source_bx, int source_by, int tile, int dx, int dy);
    logic [200:0] record;
    settings_t settings;
    int tx;
    int ty;
    int qx;
    int qy;
    // One tile of one block is not far, so it sends the pass's last updates
    record = block_record(source_bx, source_by, FAR);
    record[12 * tile +: 12] = 12'(sequence_random(100, 3000));
    for (int i = 0; i < 6; i++) begin
      depth_fifo.push_back(block_record(2 * sequence_random(0, 14) + source_bx % 2,
                                        2 * sequence_random(0, 6) + source_by % 2, FAR));
    end
    depth_fifo.push_back(record);
    wait_depth_sent(200);
    settings = translation(dx, dy, 0);
    write_settings(settings);
    frame_start(1'b0);
    while (phase != PHASE_CLOSED) begin
      @(posedge core_clk);
    end
    // Queries wait at the port for the first cycle after the pass
    tx = 4 * source_bx + tile % 4;
    ty = 4 * source_by + tile / 4;
    qx = (16 * tx + dx) / 16;
    qy = (16 * ty + dy) / 16;
    for (int y = qy - 1; y <= qy + 1; y++) begin
      for (int x = qx - 1; x <= qx + 1; x++) begin
        if (x >= 0 && y >= 0 && x < 128 && y < 64) begin
          push_query(make_query(x, y, x, y, int'(record[12 * tile +: 12]) + 1), KIND_RANDOM, 0);
          push_query(make_query(x, y, x, y, int'(record[12 * tile +: 12])), KIND_RANDOM, 0);
        end
      end
    end
    wait_until_open(20000);
    wait_results(3000);
  endtask

  task automatic test_review();
    settings_t settings;
    int figure;
    int start_count;
    int drop_count;

    // Frame start right after reset with no depth blocks
    frame_start(1'b1);
    probe_screen();
    wait_results(3000);
    send_blocks(150, 32, 16);
    wait_depth_sent(2000);
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    both_reset_pulse();
    working = reset_settings();
    core_cycles(20);
    wait_hold_free(start_count, drop_count);
    frame_start(1'b1);
    probe_screen();
    probe_region(0, 0, 7, 7);
    wait_results(3000);

    // Last update of a pass aimed at the block of the first query after it
    last_update_case(30, 14, 15, 8, 8);
    last_update_case(31, 14, 15, 8, 8);
    last_update_case(30, 15, 15, 8, 8);
    last_update_case(31, 15, 15, 8, -24);
    last_update_case(5, 3, 10, -40, 24);
    last_update_case(12, 7, 5, 64, 0);

    // Last block of slice NW at local index 126 or 127, its last updates
    // aimed at slices NW, NE and SW but not at SE
    last_update_case(30, 14, 15, 64, 0);
    last_update_case(30, 14, 12, 0, 64);
    last_update_case(30, 14, 10, 0, 0);
    last_update_case(28, 14, 15, 64, 0);
    last_update_case(30, 14, 15, -64, 0);

    // 1280x720 after 2048x1024 with a zoom-out; blocks not re-sent stay out
    for (int by = 0; by < 16; by += 1) begin
      for (int bx = 0; bx < 32; bx += 3) begin
        depth_fifo.push_back(random_block(32, 16));
        depth_fifo[depth_fifo.size() - 1][200:192] = {4'(by), 5'(bx)};
      end
    end
    wait_depth_sent(2000);
    write_settings(reset_settings());
    frame_start(1'b1);
    probe_region(96, 48, 103, 55);
    wait_results(3000);
    send_blocks(50, 20, 12);
    wait_depth_sent(2000);
    settings = reset_settings();
    settings.matrix[0] = 16'h0A00;
    settings.matrix[5] = 16'h0A00;
    settings.matrix[11] = 16'sd40;
    settings.width = 8'd80;
    settings.height = 7'd45;
    write_settings(settings);
    frame_start(1'b1);
    probe_screen();
    probe_region(50, 28, 61, 35);
    probe_region(70, 38, 79, 44);
    traffic(QUERY_LARGE, 100, 0, RESULT_HIGH);
    core_cycles(300);
    stop_traffic();

    // Objects at tiles x 3 to 11 at full rate
    write_settings(reset_settings());
    send_blocks(100, 32, 16);
    wait_depth_sent(2000);
    frame_start(1'b1);
    query_kind = KIND_RATE;
    traffic(QUERY_X3_11, 100, 0, RESULT_HIGH);
    while (rate_count < 600) begin
      @(posedge core_clk);
    end
    query_mode = QUERY_NONE;
    query_kind = KIND_RANDOM;
    stop_traffic();
    figure = 1000 * (rate_count - 1) / (rate_last - rate_first);
    $display("note: objects at tiles x 3..11 accepted at %0d per 1000 cycles", figure);
    if (compare_tiles >= 20 && figure != 1000) begin
      fail($sformatf("objects at tiles x 3..11 taken at %0d per 1000 cycles, expected 1000", figure));
    end

    // Back-to-back updates to one block
    for (int round = 0; round < 3; round++) begin
      depth_fifo.push_back(random_block(32, 16));
      depth_fifo.push_back(block_record(4, 2, sequence_random(0, 4000)));
      depth_fifo.push_back(random_block(32, 16));
      depth_fifo[depth_fifo.size() - 1][200:192] = {4'd2, 5'd6};
      wait_depth_sent(200);
      settings = reset_settings();
      if (round > 0) begin
        // Half scale folds neighbouring tiles onto one tile
        settings.matrix[0] = 16'h0800;
        settings.matrix[5] = round == 1 ? 16'h0800 : 16'h1000;
        settings.matrix[3] = 16'(sequence_random(0, 20));
      end
      write_settings(settings);
      frame_start(1'b1);
      probe_region(0, 0, 27, 11);
      wait_results(3000);
    end
  endtask

  // TEST: RESET RULES OF THE SPECIFICATION
  // A write whose header is taken at the fifth ring edge after ring_rst_n
  // rises, driven past the ring driver, which is idle here.
  task automatic ring_first_write(logic [15:0] value);
    ring_cycles(4);
    #(0.2);
    ring_in_valid = 1'b1;
    ring_in_header = 1'b1;
    ring_in_data = {COMMAND_WRITE, 6'b0, REGISTER_BIAS};
    @(posedge ring_clk);
    #(0.2);
    ring_in_valid = 1'b1;
    ring_in_header = 1'b0;
    ring_in_data = value;
    @(posedge ring_clk);
    #(0.2);
    ring_in_valid = 1'b0;
    working = settings_write(working, REGISTER_BIAS, value);
  endtask

  task automatic test_reset_rules();
    settings_t settings;
    int start_before;
    int drop_before;
    int start_now;
    int drop_now;
    bit busy;
    int closures_before;
    int passes_before;

    // Core copies and surface return to their reset values: a pass at 80x45,
    // then a minimum-length core reset in mid-traffic
    send_blocks(80, 20, 12);
    wait_depth_sent(2000);
    write_settings(random_view(80, 45));
    frame_start(1'b1);
    probe_screen();
    wait_results(3000);
    traffic(QUERY_SMALL, 100, 100, RESULT_RANDOM);
    core_cycles(sequence_random(100, 300));
    core_reset_pulse(4);
    core_cycles(40);
    stop_traffic();
    if (screen_width[primary()] != TILE_COLUMNS || screen_height[primary()] != TILE_ROWS) begin
      fail("bench: scoreboard kept the screen size through a core reset");
    end
    probe_screen();
    probe_region(76, 40, 83, 47);
    wait_results(3000);
    check_first_access();

    // Frame start at the spine's entry during a core reset: dropped and counted
    wait_hold_free(start_before, drop_before);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    ring_cycles(3);
    ring_send(1'b1, {COMMAND_START, 14'b0}, 1'b1);
    read_status(start_now, drop_now, busy);
    if (!busy) begin
      fail("status hold busy low while the core is in reset");
    end
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(40);
    if (phase != PHASE_OPEN) begin
      fail("ports closed after a frame start dropped during a core reset");
    end
    wait_hold_free(start_now, drop_now);
    if (start_now != start_before || drop_now != (drop_before + 1) % 16) begin
      fail($sformatf("frame start at the entry during a core reset: start count %0d -> %0d, drop count %0d -> %0d",
                     start_before, start_now, drop_before, drop_now));
    end

    // Frame start that reaches the exit stage during a core reset: no
    // request, counted as dropped, and the frozen hold sets are released
    wait_hold_free(start_before, drop_before);
    settings = working;
    settings.matrix[3] = 16'sd48;
    write_settings(settings);
    ring_send(1'b1, {COMMAND_START, 14'b0}, 1'b1);
    while (ring_fifo.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #(0.5);
    core_rst_n = 1'b0;
    ring_cycles(10);
    core_rst_n = 1'b1;
    core_cycles(40);
    if (phase != PHASE_OPEN) begin
      fail("ports closed after a frame start that reached the exit during a core reset");
    end
    wait_hold_free(start_now, drop_now);
    if (start_now != start_before || drop_now != (drop_before + 1) % 16) begin
      fail($sformatf("frame start at the exit during a core reset: start count %0d -> %0d, drop count %0d -> %0d",
                     start_before, start_now, drop_before, drop_now));
    end
    send_blocks(40, 32, 16);
    wait_depth_sent(2000);
    settings.matrix[3] = 16'sd24;
    write_settings(settings);
    frame_start(1'b1);
    probe_written(3);
    probe_screen();
    wait_results(3000);

    // Ring reset while a start waits behind a running pass: the running
    // pass ends, the waiting one is withdrawn
    send_blocks(160, 32, 16);
    wait_depth_sent(3000);
    write_settings(random_view(128, 64));
    closures_before = closures_ended;
    passes_before = passes_run;
    frame_start(1'b0);
    wait_hold_free(start_now, drop_now);
    if (phase == PHASE_CLOSED && starts.size() > 0) begin
      starts[0].loaded = 1'b1;
    end else begin
      fail("bench: the pass ended before its hold sets were released");
    end
    write_settings(translation(40, -24, 0));
    ring_send(1'b1, {COMMAND_START, 14'b0});
    ring_flush();
    ring_cycles(8);
    read_status(start_now, drop_now, busy);
    if (phase != PHASE_CLOSED || !busy || starts.size() != 2) begin
      fail("bench: the pending frame start did not wait behind the pass");
    end else begin
      starts[1].cancelled = 1'b1;
    end
    ring_reset_pulse(4);
    ring_fifo.delete();
    working = reset_settings();
    wait_until_open(40000);
    if (closures_ended != closures_before + 1 || passes_run != passes_before + 1) begin
      fail($sformatf("ring reset behind a running pass: %0d closures and %0d passes, expected one of each",
                     closures_ended - closures_before, passes_run - passes_before));
    end
    wait_hold_free(start_now, drop_now);
    if (start_now != 0 || drop_now != 0) begin
      fail($sformatf("status after a ring reset behind a pass: start %0d drop %0d", start_now, drop_now));
    end
    probe_written(4);
    probe_screen();
    wait_results(3000);

    // First ring access at the fifth ring edge after a minimum-length ring
    // reset alone, in mid-traffic, at three phases of the release
    for (int round = 0; round < 3; round++) begin
      traffic(QUERY_MIX, 100, 50, RESULT_RANDOM);
      core_cycles(sequence_random(50, 200));
      ring_flush();
      @(posedge ring_clk);
      #(round == 0 ? 0.3 : (round == 1 ? 2.0 : 3.8));
      ring_rst_n = 1'b0;
      #(ring_period_ns * 4.0);
      ring_rst_n = 1'b1;
      working = reset_settings();
      ring_first_write(16'(16'h0A00 + round));
      check_register(REGISTER_BIAS);
      check_all_registers();
      read_status(start_now, drop_now, busy);
      if (start_now != 0 || drop_now != 0 || busy) begin
        fail($sformatf("status after a ring reset: start %0d drop %0d busy %0b", start_now, drop_now,
                       busy));
      end
      stop_traffic();
      probe_screen();
      wait_results(3000);
    end
    write_settings(random_view(128, 64));
    frame_start(1'b1);
    probe_written(3);
    wait_results(3000);
  endtask

  // TEST: POWER-UP AND BOTH RESETS AT THEIR MINIMUM LENGTHS
  // The power-on reset of this run is at the minimum lengths. Each round
  // then overlaps a minimum-length core reset with a minimum-length ring
  // reset at another offset, from random traffic.
  task automatic test_power_up();
    real offsets [10] = '{-4.0, 0.0, 2.5, 6.1, 9.7, 12.2, 13.3, 14.6, 15.9, 17.5};
    int start_count;
    int drop_count;
    bit busy;
    real offset;
    for (int round = 0; round < 10; round++) begin
      offset = offsets[round];
      send_blocks(sequence_random(10, 60), 32, 16);
      traffic(QUERY_MIX, 100, 100, RESULT_RANDOM);
      core_cycles(sequence_random(80, 300));
      traffic(QUERY_SMALL, 100, 100, RESULT_RANDOM);
      ring_flush();
      @(posedge ring_clk);
      #(real'(sequence_random(100, 3900)) / 1000.0);
      fork
        begin
          if (offset > 0.0) begin
            #(offset);
          end
          core_rst_n = 1'b0;
          check_readies_fall();
          #(core_period_ns * 4.0 - 0.05);
          core_rst_n = 1'b1;
        end
        begin
          if (offset < 0.0) begin
            #(-offset);
          end
          ring_rst_n = 1'b0;
          #(ring_period_ns * 4.0);
          ring_rst_n = 1'b1;
        end
      join
      working = reset_settings();
      read_pending = 1'b0;
      core_cycles(30);
      ring_cycles(8);
      read_status(start_count, drop_count, busy);
      if (start_count != 0 || drop_count != 0) begin
        fail($sformatf("status after both resets at offset %0.1f ns: start %0d drop %0d", offset,
                       start_count, drop_count));
      end
      check_all_registers();
      check_first_access();
      probe_screen();
      wait_results(3000);
    end
  endtask

  // RUN
  task automatic finish_run();
    stop_traffic();
    ring_flush();
    core_cycles(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d results never arrived", expected.size()));
    end
    $display("note: %0d queries, %0d results, %0d depth blocks, %0d passes, %0d core cycles",
             accepted_queries, taken_results, accepted_blocks, passes_run, cycle);
    $display("note: %0d slice port checkers, %0d violations", checker_instances, checker_errors);
    errors += checker_errors;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic init_bench();
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    phase = PHASE_RESET;
    closure_id = 0;
    closure_start = 0;
    closure_bound = 0;
    closures_begun = 0;
    closures_ended = 0;
    passes_run = 0;
    last_closure_length = 0;
    last_close_delay = 0;
    ring_low_cycle = -1000000;
    uncertain_deadline = 0;
    core_low_edges = 0;
    release_cycle = 0;
    outstanding = 0;
    front_free = 0;
    front_slack = 0;
    previous_result_stall = 1'b0;
    previous_result = '0;
    bound_reported = 1'b0;
    steady_count = 0;
    steady_first = 0;
    steady_last = 0;
    steady_accepted = 0;
    steady_skip = 0;
    latency_max = 0;
    latency_count = 0;
    compare_tiles = 0;
    rate_count = 0;
    rate_results = 0;
    rate_result_first = 0;
    rate_result_last = 0;
    rate_first = 0;
    rate_last = 0;
    vector_checked = 0;
    accepted_queries = 0;
    taken_results = 0;
    accepted_blocks = 0;
    first_depth_seen = 1'b0;
    first_query_seen = 1'b0;
    first_block = 0;
    judging = 1'b0;
    live = '0;
    live[0] = 1'b1;
    for (int n = 0; n < BLOCKS; n++) begin
      for (int i = 0; i < 16; i++) begin
        resolve_depth[n][i] = 12'(FAR);
      end
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int n = 0; n < BLOCKS; n++) begin
        written[c][n] = 1'b0;
      end
      clear_next[c] = 1'b0;
      clear_surface(c);
      screen_width[c] = 128;
      screen_height[c] = 64;
    end
    expected.delete();
    starts.delete();
    depth_fifo.delete();
    query_fifo.delete();
    query_fifo_kind.delete();
    query_fifo_vector.delete();
    ring_fifo.delete();
    depth_rate = 0;
    depth_bx_limit = 32;
    depth_by_limit = 16;
    query_mode = QUERY_NONE;
    query_rate = 0;
    query_kind = KIND_RANDOM;
    result_mode = RESULT_HIGH;
    result_rate = 50;
    result_stretch = 0;
    current_query_kind = KIND_RANDOM;
    current_query_vector = 0;
    working = reset_settings();
    write_pending = 1'b0;
    write_address = '0;
    ring_flits_sent = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    last_start_time = 0.0;
    read_pending = 1'b0;
    read_header_seen = 1'b0;
    status_trace = 1'b0;
    status_header_seen = 1'b0;
    status_times.delete();
    status_values.delete();
    read_done = 1'b0;
    read_address = '0;
    read_value = '0;
    // High until the power-on reset
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    depth_valid = 1'b0;
    depth_data = '0;
    query_valid = 1'b0;
    query_data = '0;
    result_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_header = 1'b0;
    ring_in_data = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    int period_ps;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = 0;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -1;
    end
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "core";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_period_ns = real'(period_ps) / 1000.0;
    ring_period_ns = 4.0;
    sequence_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    driver_state = 32'h7F4A_7C15 ^ 32'(seed * 104729 + 3);
    next_object_id = 16'(seed * 977);
    $display("note: test %s seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed,
             core_period_ns, ring_period_ns);
    clocks_running = 1'b1;

    // Power-on reset, longer than the minimum; outputs are not judged before it
    // The design's checks are gated by reset registers without a reset of
    // their own, so they stay off until the reset has reached them.
    $assertoff;
    // The ports fall before the first clock edge, so that the synchronizers'
    // asynchronous assert acts as at power-up; a port low from time 0 gives
    // them no falling edge.
    #(0.1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (test_name == "reset_both" || test_name == "power_up") begin
      // Both at their minimum length, with a depth block and a query offered
      // from before the release
      depth_fifo.push_back(block_record(7, 5, 1234));
      push_query(make_query(0, 0, 127, 63, 0), KIND_RANDOM, 0);
      #(core_period_ns * 4.0);
      $asserton;
      core_rst_n = 1'b1;
      #(ring_period_ns * 4.0 - core_period_ns * 4.0);
      ring_rst_n = 1'b1;
      wait_until_open(40);
      check_first_access();
    end else begin
      #(ring_period_ns * 6.0 - 0.1);
      $asserton;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    ring_cycles(12);
    wait_until_open(40);
    measure_compare_tiles();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "large": begin
        test_large();
        test_front_ready();
      end
      "backpressure": test_backpressure();
      "reset_alone": begin
        test_reset_alone();
        test_reset_rules();
      end
      "reset_both": begin
        test_reset_both();
        test_power_up();
      end
      "sweep": test_sweep();
      "reproject": test_reproject();
      "frame": test_frame();
      "review": test_review();
      "reset_rules": test_reset_rules();
      "power_up": test_power_up();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // SLICE COUNT ALIGNMENT
  // Every slice returns the count of a query in the same cycle, so the four
  // checkers' running totals agree after every core edge.
  bit counts_misaligned = 1'b0;

  always @(negedge core_clk) begin
    if (checker_judging == 4'hF && !counts_misaligned
        && (checker_counts[1] != checker_counts[0] || checker_counts[2] != checker_counts[0]
            || checker_counts[3] != checker_counts[0])) begin
      fail($sformatf("slices returned %0d, %0d, %0d and %0d counts; each query's counts come in one cycle",
                     checker_counts[0], checker_counts[1], checker_counts[2], checker_counts[3]));
      counts_misaligned = 1'b1;
    end
  end

  // SCAN ENABLE
  // Every run of this bench is functional: scan_enable stays low throughout.
  always @(posedge core_clk) begin
    scan_enable_low_in_functional_runs : assert (scan_enable == 1'b0)
      else fail("scan_enable high in a functional run");
  end

  // WATCHDOG
  initial begin
    #(300000.0);
    if (!finished) begin
      fail("watchdog: run did not finish in 300 us");
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge core_clk) begin
    if (errors + checker_errors > MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
