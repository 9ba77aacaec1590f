// Segment FFT

// Decomposition, decimation in frequency with natural-order input
//
// The first stage pair of every size works on n = (N/2)*n1 + (N/4)*n2 + n' and is exact:
//   H(n',k1,k2) = sum_n2 (-j)^(n2*(k1+2*k2)) * sum_n1 (-1)^(n1*k1) * x[n]
//   G(n',k1,k2) = R(H(n',k1,k2) * W_N^(n'*(k1+2*k2)))
//   X[k1 + 2*k2 + 4*k'] = Y(k1,k2)[k'], Y(k1,k2) being the N/4-point transform of G(.,k1,k2) over n'
// R takes C = round(16384*cos(2*pi*m/N)) and S = round(16384*sin(2*pi*m/N)), rounded half away
// from zero, and gives (hr*C + hi*S + 8192) >>> 14 and (hi*C - hr*S + 8192) >>> 14.
// The N/4-point transform is a plain radix-2 butterfly at 8 points and an exact 4-point DFT at 16.
// At 32 points it is the 8-point transform above, with n' = 4*m1 + 2*m2 + m3, an exact radix-2^2
// pair, the rounded twiddle W_8^(m3*(k1'+2*k2')) and a final radix-2 butterfly.
// Bins leave the last butterfly in bit-reversed order, X[k] at position bitreverse(k).
//
// Widths grow one bit per butterfly and one bit in the first twiddle. At 8 and 16 points the bins
// fit 16 and 17 bits. At 32 points the inner twiddle keeps 17 bits and the bins need up to 18 bits,
// so they are saturated to 17 bits.

module qec_fft #(
  parameter int POINTS = qec_pkg::FFT_POINTS,
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  phase_zero,
  input  logic                  in_valid,
  input  logic signed [11:0]    in_re,
  input  logic signed [11:0]    in_im,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [4:0]            tone_bin,
  output logic                  out_valid,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic signed [16:0]    tone_re,
  output logic signed [16:0]    tone_im,
  output logic signed [16:0]    image_re,
  output logic signed [16:0]    image_im,
  output logic                  busy,
  input  logic                  scan_en
);

  localparam int BITS = $clog2(POINTS);
  localparam int TWIDDLES = (BITS - 1) / 2;
  localparam int BIN_OFFSET = POINTS + BITS + 2 * TWIDDLES;
  localparam int LATENCY = BIN_OFFSET + POINTS;
  localparam int SLOTS = (LATENCY - 2) / POINTS + 1;
  localparam int COUNT_BITS = $clog2(LATENCY / POINTS + 2);
  localparam int BIN_WIDTH = (POINTS == 8) ? 16 : (POINTS == 16) ? 17 : 18;

  logic [BITS-1:0]           phase;
  logic                      start;
  logic signed [11:0]        sample_re;
  logic signed [11:0]        sample_im;
  logic signed [BIN_WIDTH-1:0] bin_re;
  logic signed [BIN_WIDTH-1:0] bin_im;
  logic signed [16:0]        clipped_re;
  logic signed [16:0]        clipped_im;
  logic [BITS-1:0]           bin_position;
  logic [BITS-1:0]           image_bin;
  logic [BITS-1:0]           tone_position;
  logic [BITS-1:0]           image_position;
  logic                      slot_valid [SLOTS];
  logic [TAG_WIDTH-1:0]      slot_tag [SLOTS];
  logic                      finish;
  logic [COUNT_BITS-1:0]     in_flight;
  logic [COUNT_BITS-1:0]     in_flight_next;

  // count input phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_zero <= 1'b1;
    end else begin
      phase <= phase + 1'b1;
      phase_zero <= (phase == BITS'(POINTS - 1));
    end
  end

  assign start = in_valid & phase_zero;

  // register input, zero outside segments
  always_ff @(posedge clk) begin
    sample_re <= in_valid ? in_re : 12'sd0;
    sample_im <= in_valid ? in_im : 12'sd0;
  end

  // build the pipeline
  // Each stage reads its stream position as the input phase less the cycles spent before it.
  if (POINTS == 8) begin : g_points_8
    logic signed [12:0] first_re;
    logic signed [12:0] first_im;
    logic signed [13:0] second_re;
    logic signed [13:0] second_im;
    logic signed [14:0] rotated_re;
    logic signed [14:0] rotated_im;

    qec_fft_butterfly #(.WIDTH(12), .SPAN(4), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_1 (
      .clk      (clk),
      .position (phase - BITS'(1)),
      .in_re    (sample_re),
      .in_im    (sample_im),
      .out_re   (first_re),
      .out_im   (first_im)
    );

    qec_fft_butterfly #(.WIDTH(13), .SPAN(2), .POSITION_BITS(BITS), .ROTATE(1'b1)) u_stage_2 (
      .clk      (clk),
      .position (phase - BITS'(6)),
      .in_re    (first_re),
      .in_im    (first_im),
      .out_re   (second_re),
      .out_im   (second_im)
    );

    qec_fft_twiddle #(.WIDTH_IN(14), .WIDTH_OUT(15), .POINTS(8)) u_twiddle (
      .clk      (clk),
      .position (phase - BITS'(9)),
      .in_re    (second_re),
      .in_im    (second_im),
      .out_re   (rotated_re),
      .out_im   (rotated_im)
    );

    qec_fft_butterfly #(.WIDTH(15), .SPAN(1), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_3 (
      .clk      (clk),
      .position (phase - BITS'(11)),
      .in_re    (rotated_re),
      .in_im    (rotated_im),
      .out_re   (bin_re),
      .out_im   (bin_im)
    );
  end else if (POINTS == 16) begin : g_points_16
    logic signed [12:0] first_re;
    logic signed [12:0] first_im;
    logic signed [13:0] second_re;
    logic signed [13:0] second_im;
    logic signed [14:0] rotated_re;
    logic signed [14:0] rotated_im;
    logic signed [15:0] third_re;
    logic signed [15:0] third_im;

    qec_fft_butterfly #(.WIDTH(12), .SPAN(8), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_1 (
      .clk      (clk),
      .position (phase - BITS'(1)),
      .in_re    (sample_re),
      .in_im    (sample_im),
      .out_re   (first_re),
      .out_im   (first_im)
    );

    qec_fft_butterfly #(.WIDTH(13), .SPAN(4), .POSITION_BITS(BITS), .ROTATE(1'b1)) u_stage_2 (
      .clk      (clk),
      .position (phase - BITS'(10)),
      .in_re    (first_re),
      .in_im    (first_im),
      .out_re   (second_re),
      .out_im   (second_im)
    );

    qec_fft_twiddle #(.WIDTH_IN(14), .WIDTH_OUT(15), .POINTS(16)) u_twiddle (
      .clk      (clk),
      .position (phase - BITS'(15)),
      .in_re    (second_re),
      .in_im    (second_im),
      .out_re   (rotated_re),
      .out_im   (rotated_im)
    );

    qec_fft_butterfly #(.WIDTH(15), .SPAN(2), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_3 (
      .clk      (clk),
      .position (phase - BITS'(17)),
      .in_re    (rotated_re),
      .in_im    (rotated_im),
      .out_re   (third_re),
      .out_im   (third_im)
    );

    qec_fft_butterfly #(.WIDTH(16), .SPAN(1), .POSITION_BITS(BITS), .ROTATE(1'b1)) u_stage_4 (
      .clk      (clk),
      .position (phase - BITS'(20)),
      .in_re    (third_re),
      .in_im    (third_im),
      .out_re   (bin_re),
      .out_im   (bin_im)
    );
  end else if (POINTS == 32) begin : g_points_32
    logic signed [12:0] first_re;
    logic signed [12:0] first_im;
    logic signed [13:0] second_re;
    logic signed [13:0] second_im;
    logic signed [14:0] rotated_re;
    logic signed [14:0] rotated_im;
    logic signed [15:0] third_re;
    logic signed [15:0] third_im;
    logic signed [16:0] fourth_re;
    logic signed [16:0] fourth_im;
    logic signed [16:0] inner_re;
    logic signed [16:0] inner_im;
    logic [2:0]         inner_position;

    qec_fft_butterfly #(.WIDTH(12), .SPAN(16), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_1 (
      .clk      (clk),
      .position (phase - BITS'(1)),
      .in_re    (sample_re),
      .in_im    (sample_im),
      .out_re   (first_re),
      .out_im   (first_im)
    );

    qec_fft_butterfly #(.WIDTH(13), .SPAN(8), .POSITION_BITS(BITS), .ROTATE(1'b1)) u_stage_2 (
      .clk      (clk),
      .position (phase - BITS'(18)),
      .in_re    (first_re),
      .in_im    (first_im),
      .out_re   (second_re),
      .out_im   (second_im)
    );

    qec_fft_twiddle #(.WIDTH_IN(14), .WIDTH_OUT(15), .POINTS(32)) u_twiddle (
      .clk      (clk),
      .position (phase - BITS'(27)),
      .in_re    (second_re),
      .in_im    (second_im),
      .out_re   (rotated_re),
      .out_im   (rotated_im)
    );

    qec_fft_butterfly #(.WIDTH(15), .SPAN(4), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_3 (
      .clk      (clk),
      .position (phase - BITS'(29)),
      .in_re    (rotated_re),
      .in_im    (rotated_im),
      .out_re   (third_re),
      .out_im   (third_im)
    );

    qec_fft_butterfly #(.WIDTH(16), .SPAN(2), .POSITION_BITS(BITS), .ROTATE(1'b1)) u_stage_4 (
      .clk      (clk),
      .position (phase - BITS'(34)),
      .in_re    (third_re),
      .in_im    (third_im),
      .out_re   (fourth_re),
      .out_im   (fourth_im)
    );

    assign inner_position = 3'(phase - BITS'(37));

    qec_fft_twiddle #(.WIDTH_IN(17), .WIDTH_OUT(17), .POINTS(8)) u_inner_twiddle (
      .clk      (clk),
      .position (inner_position),
      .in_re    (fourth_re),
      .in_im    (fourth_im),
      .out_re   (inner_re),
      .out_im   (inner_im)
    );

    qec_fft_butterfly #(.WIDTH(17), .SPAN(1), .POSITION_BITS(BITS), .ROTATE(1'b0)) u_stage_5 (
      .clk      (clk),
      .position (phase - BITS'(39)),
      .in_re    (inner_re),
      .in_im    (inner_im),
      .out_re   (bin_re),
      .out_im   (bin_im)
    );
  end

  // saturate to the output width
  if (BIN_WIDTH > 17) begin : g_saturate
    localparam logic signed [BIN_WIDTH-1:0] BIN_MAX = 65535;
    localparam logic signed [BIN_WIDTH-1:0] BIN_MIN = -65536;

    always_comb begin
      clipped_re = 17'(bin_re);
      clipped_im = 17'(bin_im);
      if (bin_re > BIN_MAX) begin
        clipped_re = 17'sd65535;
      end else if (bin_re < BIN_MIN) begin
        clipped_re = -17'sd65536;
      end
      if (bin_im > BIN_MAX) begin
        clipped_im = 17'sd65535;
      end else if (bin_im < BIN_MIN) begin
        clipped_im = -17'sd65536;
      end
    end
  end else begin : g_extend
    assign clipped_re = 17'(bin_re);
    assign clipped_im = 17'(bin_im);
  end

  // pick the tone and image bins from the bit-reversed stream
  assign bin_position = phase - BITS'(BIN_OFFSET);
  assign image_bin = BITS'(POINTS) - tone_bin[BITS-1:0];

  always_comb begin
    for (int index = 0; index < BITS; index++) begin
      tone_position[index] = tone_bin[BITS-1-index];
      image_position[index] = image_bin[BITS-1-index];
    end
  end

  // capture the pair
  // out_valid follows a segment's first sample by LATENCY cycles (21, 38 and 73 cycles at 8, 16
  // and 32 points). The pair is valid in that cycle only, since the next window may overwrite it.
  always_ff @(posedge clk) begin
    if (bin_position == tone_position) begin
      tone_re <= clipped_re;
      tone_im <= clipped_im;
    end
    if (bin_position == image_position) begin
      image_re <= clipped_re;
      image_im <= clipped_im;
    end
  end

  // carry valid and tag, one slot per segment period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < SLOTS; index++) begin
        slot_valid[index] <= 1'b0;
      end
    end else if (phase_zero) begin
      slot_valid[0] <= in_valid;
      for (int index = 1; index < SLOTS; index++) begin
        slot_valid[index] <= slot_valid[index-1];
      end
    end
  end

  logic slot_tag_clock;

  qec_clock_gate u_slot_tag_gate (
    .clk         (clk),
    .enable      (phase_zero),
    .test_enable (scan_en),
    .gated_clk   (slot_tag_clock)
  );

  always_ff @(posedge slot_tag_clock) begin
    slot_tag[0] <= in_tag;
    for (int index = 1; index < SLOTS; index++) begin
      slot_tag[index] <= slot_tag[index-1];
    end
  end

  assign finish = slot_valid[SLOTS-1] & (phase == BITS'(LATENCY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      out_tag <= slot_tag[SLOTS-1];
    end
  end

  // count segments in flight
  assign in_flight_next = in_flight + COUNT_BITS'(start) - COUNT_BITS'(out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      busy <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      busy <= (in_flight_next != '0);
    end
  end

endmodule
