// Pipelined signed multiplier

module qec_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17,
  parameter int LOW_BITS = B_WIDTH / 2
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int HIGH_BITS = B_WIDTH - LOW_BITS;

  logic signed [A_WIDTH-1:0]                 a_operand;
  logic signed [B_WIDTH-1:0]                 b_operand;
  logic signed [A_WIDTH+LOW_BITS:0]          low_product;
  logic signed [A_WIDTH+HIGH_BITS-1:0]       high_product;

  // register operands
  always_ff @(posedge clk) begin
    a_operand <= a;
    b_operand <= b;
  end

  // multiply by the unsigned low part and the signed high part of b
  always_ff @(posedge clk) begin
    low_product <= a_operand * $signed({1'b0, b_operand[LOW_BITS-1:0]});
    high_product <= a_operand * $signed(b_operand[B_WIDTH-1:LOW_BITS]);
  end

  // add the partial products
  always_ff @(posedge clk) begin
    product <= (PRODUCT_WIDTH'(high_product) <<< LOW_BITS) + PRODUCT_WIDTH'(low_product);
  end

endmodule
