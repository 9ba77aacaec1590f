// FFT feedback butterfly

module qec_fft_butterfly #(
  parameter int WIDTH = 12,
  parameter int SPAN = 8,
  parameter int POSITION_BITS = 4,
  parameter bit ROTATE = 1'b0
) (
  input  logic                      clk,
  input  logic [POSITION_BITS-1:0]  position,
  input  logic signed [WIDTH-1:0]   in_re,
  input  logic signed [WIDTH-1:0]   in_im,
  output logic signed [WIDTH:0]     out_re,
  output logic signed [WIDTH:0]     out_im
);

  localparam int SELECT_BIT = $clog2(SPAN);

  logic                  second_half;
  logic                  rotate_input;
  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;
  logic signed [WIDTH:0] sum_operand_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  logic signed [WIDTH:0] result_re;
  logic signed [WIDTH:0] result_im;
  logic signed [WIDTH:0] delay_re [SPAN];
  logic signed [WIDTH:0] delay_im [SPAN];

  // select half and trivial factor
  assign second_half = position[SELECT_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate_input = position[SELECT_BIT+1] & position[SELECT_BIT];
  end else begin : g_plain
    assign rotate_input = 1'b0;
  end

  // apply -j as a swap, folding the negation into the adders
  assign operand_re = rotate_input ? (WIDTH+1)'(in_im) : (WIDTH+1)'(in_re);
  assign operand_im = rotate_input ? (WIDTH+1)'(in_re) : (WIDTH+1)'(in_im);
  assign head_re = delay_re[SPAN-1];
  assign head_im = delay_im[SPAN-1];

  // add and subtract the real halves, as head + operand and head + ~operand + 1
  qec_fast_adder #(.WIDTH(WIDTH+1)) u_sum_re (
    .a         (head_re),
    .b         (operand_re),
    .carry_in  (1'b0),
    .sum       (sum_re),
    .carry_out ()
  );

  qec_fast_adder #(.WIDTH(WIDTH+1)) u_difference_re (
    .a         (head_re),
    .b         (~operand_re),
    .carry_in  (1'b1),
    .sum       (difference_re),
    .carry_out ()
  );

  // add and subtract the imaginary halves
  // The rotation makes the imaginary sum subtract and the difference add, so the operand is inverted
  // once under it and each adder takes the matching carry in.
  assign sum_operand_im = operand_im ^ {(WIDTH+1){rotate_input}};

  qec_fast_adder #(.WIDTH(WIDTH+1)) u_sum_im (
    .a         (head_im),
    .b         (sum_operand_im),
    .carry_in  (rotate_input),
    .sum       (sum_im),
    .carry_out ()
  );

  qec_fast_adder #(.WIDTH(WIDTH+1)) u_difference_im (
    .a         (head_im),
    .b         (~sum_operand_im),
    .carry_in  (~rotate_input),
    .sum       (difference_im),
    .carry_out ()
  );

  // feed back through the delay line
  always_ff @(posedge clk) begin
    if (second_half) begin
      delay_re[0] <= difference_re;
      delay_im[0] <= difference_im;
    end else begin
      delay_re[0] <= (WIDTH+1)'(in_re);
      delay_im[0] <= (WIDTH+1)'(in_im);
    end
    for (int index = 1; index < SPAN; index++) begin
      delay_re[index] <= delay_re[index-1];
      delay_im[index] <= delay_im[index-1];
    end
  end

  // select output
  assign result_re = second_half ? sum_re : head_re;
  assign result_im = second_half ? sum_im : head_im;

  // register the output outside the loop
  always_ff @(posedge clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

endmodule
