// Prefix adder stand-in for the fast adder bench

module qec_fast_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // With BROKEN_PREFIX one group term of the second level loses its propagate half.
  localparam int BROKEN_LEVEL = 2;
  localparam int BROKEN_BIT = WIDTH / 2 + 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carry;

  // bit terms, carry_in folded into bit 0
  assign propagate             = a ^ b;
  assign group_propagate[0]    = propagate;
  assign group_generate[0][0]  = (a[0] & b[0]) | (propagate[0] & carry_in);

  if (WIDTH > 1) begin : g_upper
    assign group_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  end

  // combine groups at distances 1, 2, 4 and so on
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (position >= DISTANCE) begin : g_combine
`ifdef BROKEN_PREFIX
        if (level == BROKEN_LEVEL && position == BROKEN_BIT) begin : g_broken
          assign group_generate[level][position] = group_generate[level-1][position];
        end else begin : g_good
          assign group_generate[level][position] = group_generate[level-1][position]
                                                 | (group_propagate[level-1][position]
                                                    & group_generate[level-1][position-DISTANCE]);
        end
`else
        assign group_generate[level][position] = group_generate[level-1][position]
                                               | (group_propagate[level-1][position]
                                                  & group_generate[level-1][position-DISTANCE]);
`endif
        assign group_propagate[level][position] = group_propagate[level-1][position]
                                                & group_propagate[level-1][position-DISTANCE];
      end else begin : g_pass
        assign group_generate[level][position]  = group_generate[level-1][position];
        assign group_propagate[level][position] = group_propagate[level-1][position];
      end
    end
  end

  // carries and sum
  assign carry     = {group_generate[LEVELS], carry_in};
  assign sum       = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
