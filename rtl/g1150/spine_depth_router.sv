// North-edge depth port, owner decode and the depth bus to the four slices.
module spine_depth_router
  import oqe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_reset_n,    // engine reset port, asynchronous
  input  logic                         test_mode,
  input  logic                         ports_open,
  input  logic                         pass_end,
  input  logic                         depth_valid,
  output logic                         depth_ready,
  input  logic [DEPTH_RECORD_BITS-1:0] depth_data,
  output logic [3:0]                   bus_valid,       // one per slice
  output logic                         bus_clear,
  output logic [6:0]                   bus_index,
  output logic [191:0]                 bus_tiles,
  input  logic [3:0]                   depth_written,
  output logic                         depth_idle
);

  logic                         port_valid;
  logic [DEPTH_RECORD_BITS-1:0] port_data;
  logic                         accept;
  logic                         depth_ready_q;
  logic                         port_enable;
  logic [1:0]                   owner;
  logic                         clear_pending;
  logic [3:0]                   written_q;
  logic [2:0]                   written_count;
  logic [5:0]                   in_flight;
  logic [5:0]                   in_flight_left;

  // PORT REGISTER
  // Nothing behind the port register ever stalls, so the transfer taken in
  // the cycle that ready falls always finds the register free and no skid
  // entry is needed.
  // The ready falls with the reset port itself. This synchronizer sits at the
  // north edge beside the port, because the spine's own one is 400 um away.
  reset_sync u_port_reset_sync (
    .clk(clk),
    .rst_n_in(port_reset_n),
    .test_mode(test_mode),
    .rst_n_out(port_enable)
  );

  assign depth_ready = depth_ready_q && port_enable;
  assign accept = depth_valid && depth_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_ready_q <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      depth_ready_q <= ports_open;
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (depth_ready) begin
      port_data <= depth_data;
    end
  end

  // OWNER DECODE
  assign owner = {port_data[197], port_data[192]};

  // CLEAR AFTER A PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (pass_end) begin
      clear_pending <= 1'b1;
    end else if (port_valid) begin
      clear_pending <= 1'b0;
    end
  end

  // DEPTH BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      bus_clear <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        bus_valid[s] <= port_valid && (owner == 2'(s));
      end
      bus_clear <= port_valid && clear_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      bus_index <= {port_data[200:198], port_data[196:193]};
      bus_tiles <= port_data[191:0];
    end
  end

  // ACCEPTED AGAINST WRITTEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= depth_written;
    end
  end

  always_comb begin
    written_count = '0;
    for (int s = 0; s < 4; s++) begin
      written_count = written_count + 3'(written_q[s]);
    end
  end

  // depth_valid arrives late, so it only selects between counts prepared
  // from registers, in a module of its own that synthesis cannot fold into
  // the adders (placed at 869 ps: depth_valid to in_flight, -10.3 ps).
  logic [5:0] in_flight_next;

  assign in_flight_left = in_flight - 6'(written_count);

  spine_late_select #(.WIDTH(6)) u_in_flight_next (
    .select(accept),
    .when_high(in_flight_left + 6'd1),
    .when_low(in_flight_left),
    .value(in_flight_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  assign depth_idle = (in_flight == '0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (6'(written_count) <= in_flight);
      assert (in_flight != '1 || !accept);
    end
  end

endmodule
