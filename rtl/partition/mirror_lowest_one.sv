// Lowest set bit as a one-hot vector, from a log-depth prefix OR

module mirror_lowest_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] lowest
);

  localparam int LEVELS = $clog2(WIDTH);

  // below[LEVELS][i] is set when any bit under i is set
  logic [LEVELS:0][WIDTH-1:0] below;

  assign below[0] = {bits[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= (1 << level)) begin : g_span
        assign below[level + 1][index] = below[level][index] | below[level][index - (1 << level)];
      end else begin : g_edge
        assign below[level + 1][index] = below[level][index];
      end
    end
  end

  assign lowest = bits & ~below[LEVELS];

endmodule
