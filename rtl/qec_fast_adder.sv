// Parallel-prefix adder

module qec_fast_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             propagate;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS:0][WIDTH-1:0]   group_propagate;
  logic [WIDTH:0]               carry;

  // form bit generate and propagate, folding the carry in into bit 0
  assign propagate = a ^ b;
  assign group_generate[0][0] = (a[0] & b[0]) | (propagate[0] & carry_in);
  assign group_propagate[0] = propagate;

  for (genvar index = 1; index < WIDTH; index++) begin : g_bits
    assign group_generate[0][index] = a[index] & b[index];
  end

  // combine groups over doubling distances
  // Kogge-Stone rather than Sklansky, so that no node drives more than two others.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_levels
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar index = 0; index < WIDTH; index++) begin : g_nodes
      if (index >= DISTANCE) begin : g_combine
        assign group_generate[level][index] = group_generate[level-1][index]
                                            | (group_propagate[level-1][index] & group_generate[level-1][index-DISTANCE]);
        assign group_propagate[level][index] = group_propagate[level-1][index]
                                             & group_propagate[level-1][index-DISTANCE];
      end else begin : g_pass
        assign group_generate[level][index] = group_generate[level-1][index];
        assign group_propagate[level][index] = group_propagate[level-1][index];
      end
    end
  end

  // form the sum from the carries into each bit
  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
