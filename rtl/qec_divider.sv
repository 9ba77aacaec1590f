// Restoring divider, one quotient bit per cycle

module qec_divider #(
  parameter int DIVISOR_WIDTH = 34,
  parameter int QUOTIENT_BITS = 15
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic                      step,
  input  logic [DIVISOR_WIDTH-1:0]  start_remainder,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0]  quotient
);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH:0]    doubled;
  logic [DIVISOR_WIDTH+1:0]  trial;

  // try the divisor against twice the remainder
  assign doubled = {remainder, 1'b0};
  assign trial = {1'b0, doubled} - {2'b00, divisor};

  // start_remainder must be below the divisor, so the remainder stays below it too
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= start_remainder;
      quotient <= '0;
    end else if (step) begin
      if (trial[DIVISOR_WIDTH+1]) begin
        remainder <= doubled[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
      end else begin
        remainder <= trial[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
      end
    end
  end

endmodule
