// Trim accumulator channel

module qec_trim_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic [2:0]   shadow_write,
  input  logic [31:0]  shadow_data,
  input  logic         load,
  input  logic         apply,
  input  logic         advance,
  output logic [9:0]   trim,
  input  logic         scan_en
);

  logic signed [31:0]  shadow_v0_q;
  logic signed [31:0]  shadow_d1_q;
  logic signed [31:0]  shadow_d2_q;
  logic signed [47:0]  acc0_q;
  logic signed [47:0]  acc1_q;
  logic signed [31:0]  d2_q;
  logic [9:0]          code_q;
  logic [9:0]          trim_q;
  logic signed [16:0]  rounded;
  logic signed [17:0]  offset_code;
  logic                v0_clock;
  logic                d1_clock;
  logic                d2_clock;

  // Capture the prefetched words, each through its own clock gate. The gates are also open through the
  // power-on reset, so that a simulation that starts in reset, with no falling reset edge, still clears
  // the words. The power-on reset net is far smaller than the domain reset, which also clears them.
  qec_clock_gate u_shadow_v0_gate (
    .clk         (clk),
    .enable      (shadow_write[0] | ~por_n),
    .test_enable (scan_en),
    .gated_clk   (v0_clock)
  );

  always_ff @(posedge v0_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_v0_q <= '0;
    end else begin
      shadow_v0_q <= shadow_data;
    end
  end

  qec_clock_gate u_shadow_d1_gate (
    .clk         (clk),
    .enable      (shadow_write[1] | ~por_n),
    .test_enable (scan_en),
    .gated_clk   (d1_clock)
  );

  always_ff @(posedge d1_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_d1_q <= '0;
    end else begin
      shadow_d1_q <= shadow_data;
    end
  end

  qec_clock_gate u_shadow_d2_gate (
    .clk         (clk),
    .enable      (shadow_write[2] | ~por_n),
    .test_enable (scan_en),
    .gated_clk   (d2_clock)
  );

  always_ff @(posedge d2_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_d2_q <= '0;
    end else begin
      shadow_d2_q <= shadow_data;
    end
  end

  // step the forward differences
  // An unapplied chirp loads zeros, which round to the neutral code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc0_q <= '0;
      acc1_q <= '0;
      d2_q <= '0;
    end else if (load) begin
      acc0_q <= apply ? {{4{shadow_v0_q[31]}}, shadow_v0_q, 12'd0} : '0;
      acc1_q <= apply ? {{8{shadow_d1_q[31]}}, shadow_d1_q, 8'd0} : '0;
      d2_q <= apply ? shadow_d2_q : '0;
    end else if (advance) begin
      acc0_q <= acc0_q + acc1_q;
      acc1_q <= acc1_q + 48'(d2_q);
    end
  end

  // round to a whole code and saturate
  assign rounded = 17'($signed(acc0_q[47:32])) + 17'({16'd0, acc0_q[31]});
  assign offset_code = 18'(rounded) + 18'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_q <= qec_pkg::TRIM_NEUTRAL;
    end else if (offset_code < 0) begin
      code_q <= 10'd0;
    end else if (offset_code > 18'sd1023) begin
      code_q <= 10'd1023;
    end else begin
      code_q <= offset_code[9:0];
    end
  end

  // drive the pins from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_q <= qec_pkg::TRIM_NEUTRAL;
    end else begin
      trim_q <= code_q;
    end
  end

  assign trim = trim_q;

endmodule
