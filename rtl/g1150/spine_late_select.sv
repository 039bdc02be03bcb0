// Two-way select whose control arrives late in the cycle.
module spine_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] value
);

  assign value = select ? when_high : when_low;

endmodule
