// Fast adder unit testbench

module adder_check #(
  parameter int WIDTH = 16,
  parameter int RANDOM_CASES = 300000
);

  localparam logic [WIDTH-1:0] ONES = '1;
  localparam logic [WIDTH-1:0] ALTERNATE = {(WIDTH + 1) / 2{2'b01}};

  logic [WIDTH-1:0] a = '0;
  logic [WIDTH-1:0] b = '0;
  logic             carry_in = 1'b0;
  logic [WIDTH-1:0] sum;
  logic             carry_out;
  int unsigned      cases = 0;
  int unsigned      errors = 0;
  bit               done = 1'b0;

  qec_fast_adder #(.WIDTH(WIDTH)) u_adder (
    .a         (a),
    .b         (b),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry_out)
  );

  // compare one case with plain addition
  task automatic apply(logic [WIDTH-1:0] value_a, logic [WIDTH-1:0] value_b, logic carry);
    logic [WIDTH:0] expected;
    a        = value_a;
    b        = value_b;
    carry_in = carry;
    #1;
    expected = (WIDTH+1)'(value_a) + (WIDTH+1)'(value_b) + (WIDTH+1)'(carry);
    cases++;
    if ({carry_out, sum} !== expected) begin
      errors++;
      if (errors <= 10)
        $display("adder_tb: ERROR width %0d: %h + %h + %0d gave carry %b sum %h, expected carry %b sum %h",
                 WIDTH, value_a, value_b, carry, carry_out, sum, expected[WIDTH], expected[WIDTH-1:0]);
    end
  endtask

  // both carries in, both operand orders
  task automatic apply_all(logic [WIDTH-1:0] value_a, logic [WIDTH-1:0] value_b);
    for (int carry = 0; carry < 2; carry++) begin
      apply(value_a, value_b, 1'(carry));
      apply(value_b, value_a, 1'(carry));
    end
  endtask

  function automatic logic [WIDTH-1:0] ones_below(int position);
    return (position >= WIDTH) ? ONES : (WIDTH'(1) << position) - WIDTH'(1);
  endfunction

  function automatic logic [WIDTH-1:0] random_value();
    return WIDTH'({$urandom, $urandom});
  endfunction

  initial begin
    int unsigned seed = 1;
    int unsigned first_directed;
    int unsigned directed;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 100 + WIDTH));
    #1;

    // every operand pair when the width is small
    if (WIDTH <= 8) begin
      for (int value_a = 0; value_a < (1 << WIDTH); value_a++)
        for (int value_b = 0; value_b < (1 << WIDTH); value_b++)
          for (int carry = 0; carry < 2; carry++)
            apply(WIDTH'(value_a), WIDTH'(value_b), 1'(carry));
      $display("adder_tb: width %0d, all %0d operand pairs with both carries in, %0d errors", WIDTH,
               1 << (2 * WIDTH), errors);
    end

    // a carry into each bit boundary from below
    first_directed = cases;
    for (int position = 0; position <= WIDTH; position++) begin
      apply_all(ones_below(position), WIDTH'(1));
      apply_all(ones_below(position), '0);
      apply_all(ones_below(position), ones_below(position));
    end

    // a carry made at one bit and carried through a run of ones to another
    for (int low = 0; low < WIDTH; low++) begin
      for (int high = low + 1; high <= WIDTH; high++) begin
        apply_all(ones_below(high) & ~ones_below(low), WIDTH'(1) << low);
        apply_all(ones_below(high) & ~ones_below(low + 1), WIDTH'(1) << low);
      end
    end

    // single bits, every pair of positions
    for (int first = 0; first < WIDTH; first++)
      for (int second = 0; second < WIDTH; second++)
        apply_all(WIDTH'(1) << first, WIDTH'(1) << second);

    // alternating patterns, all ones and all zeros
    apply_all(ALTERNATE, ~ALTERNATE);
    apply_all(ALTERNATE, ALTERNATE);
    apply_all(~ALTERNATE, ~ALTERNATE);
    apply_all(ALTERNATE, ONES);
    apply_all(~ALTERNATE, ONES);
    apply_all(ONES, ONES);
    apply_all(ONES, '0);
    apply_all('0, '0);
    directed = cases - first_directed;
    $display("adder_tb: width %0d, %0d directed cases, %0d errors", WIDTH, directed, errors);

    // random operands, half of them complementary but for a few bits so that carries run far
    for (int index = 0; index < RANDOM_CASES; index++) begin
      logic [WIDTH-1:0] value_a;
      logic [WIDTH-1:0] value_b;
      value_a = random_value();
      case (index % 4)
        0, 1: value_b = random_value();
        2: value_b = ~value_a;
        default: value_b = ~value_a ^ (random_value() & random_value() & random_value());
      endcase
      apply(value_a, value_b, 1'($urandom));
    end
    $display("adder_tb: width %0d, %0d random cases, %0d errors", WIDTH, cases - first_directed - directed, errors);
    done = 1'b1;
  end

endmodule

module adder_tb;

  adder_check #(.WIDTH(16), .RANDOM_CASES(300000)) u_width_16 ();
  adder_check #(.WIDTH(17), .RANDOM_CASES(300000)) u_width_17 ();
  adder_check #(.WIDTH(5), .RANDOM_CASES(1000)) u_width_5 ();

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("adder_tb: seed %0d", seed);
    wait (u_width_16.done && u_width_17.done && u_width_5.done);
    $display("adder_tb: %0d cases, %0d errors", u_width_16.cases + u_width_17.cases + u_width_5.cases,
             u_width_16.errors + u_width_17.errors + u_width_5.errors);
    if (u_width_16.errors + u_width_17.errors + u_width_5.errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
