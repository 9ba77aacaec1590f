// FFT twiddle multiplier

module qec_fft_twiddle #(
  parameter int WIDTH_IN = 14,
  parameter int WIDTH_OUT = 15,
  parameter int POINTS = 16
) (
  input  logic                        clk,
  input  logic [$clog2(POINTS)-1:0]   position,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im
);

  localparam int POSITION_BITS = $clog2(POINTS);
  localparam int HIGH_WIDTH = WIDTH_OUT + 6;
  localparam int LOW_WIDTH = WIDTH_IN + 1;
  localparam int LOW_SUM_WIDTH = WIDTH_IN + 10;
  localparam int PRODUCT_WIDTH = WIDTH_IN + 8;
  localparam logic signed [LOW_SUM_WIDTH-1:0] ROUNDING = 8192;

  // round(16384 * cos(2 * pi * step / 32)) for the first quadrant
  function automatic int quarter_cosine(input int step);
    case (step)
      0: return 16384;
      1: return 16069;
      2: return 15137;
      3: return 13623;
      4: return 11585;
      5: return 9102;
      6: return 6270;
      7: return 3196;
      default: return 0;
    endcase
  endfunction

  // cosine of turn / 32 of a circle
  function automatic int cosine(input int turn);
    case ((turn % 32) / 8)
      0: return quarter_cosine(turn % 8);
      1: return -quarter_cosine(8 - turn % 8);
      2: return -quarter_cosine(turn % 8);
      default: return quarter_cosine(8 - turn % 8);
    endcase
  endfunction

  // twiddle exponent in 32nds of a circle for a stream position
  function automatic int turn_of(input int index);
    int column;
    int row;
    column = index / (POINTS / 4);
    row = index % (POINTS / 4);
    return row * ((column >> 1) + 2 * (column & 1)) * (32 / POINTS);
  endfunction

  logic [POSITION_BITS-1:0] next_position;
  logic signed [15:0]       rom_cos;
  logic signed [15:0]       rom_sin;
  logic signed [15:0]       factor_cos;
  logic signed [15:0]       factor_sin;
  logic signed [7:0]        cos_high;
  logic signed [7:0]        sin_high;
  logic signed [8:0]        cos_low;
  logic signed [8:0]        sin_low;
  logic signed [PRODUCT_WIDTH-1:0] re_cos_high;
  logic signed [PRODUCT_WIDTH-1:0] im_sin_high;
  logic signed [PRODUCT_WIDTH-1:0] im_cos_high;
  logic signed [PRODUCT_WIDTH-1:0] re_sin_high;
  logic signed [PRODUCT_WIDTH-1:0] re_cos_low;
  logic signed [PRODUCT_WIDTH-1:0] im_sin_low;
  logic signed [PRODUCT_WIDTH-1:0] im_cos_low;
  logic signed [PRODUCT_WIDTH-1:0] re_sin_low;
  logic signed [HIGH_WIDTH-1:0] high_sum_re;
  logic signed [HIGH_WIDTH-1:0] high_sum_im;
  logic signed [LOW_SUM_WIDTH-1:0] low_sum_re;
  logic signed [LOW_SUM_WIDTH-1:0] low_sum_im;
  logic signed [LOW_WIDTH-1:0]  low_re;
  logic signed [LOW_WIDTH-1:0]  low_im;
  logic signed [HIGH_WIDTH-1:0] total_re;
  logic signed [HIGH_WIDTH-1:0] total_im;

  // look up the factors of the next sample, the sine as the cosine a quarter turn back
  assign next_position = position + 1'b1;

  always_comb begin
    rom_cos = '0;
    rom_sin = '0;
    for (int index = 0; index < POINTS; index++) begin
      if (next_position == POSITION_BITS'(index)) begin
        rom_cos = 16'(cosine(turn_of(index)));
        rom_sin = 16'(cosine(turn_of(index) + 24));
      end
    end
  end

  always_ff @(posedge clk) begin
    factor_cos <= rom_cos;
    factor_sin <= rom_sin;
  end

  // split the factors into a signed high byte and an unsigned low byte
  assign cos_high = factor_cos[15:8];
  assign sin_high = factor_sin[15:8];
  assign cos_low = {1'b0, factor_cos[7:0]};
  assign sin_low = {1'b0, factor_sin[7:0]};

  // form the partial products
  // Each product is registered alone and the sums are formed in the next stage, because a product
  // and its sum in one cycle miss the 10 ns clk_dsp period. A low byte is at most 255, so every
  // product fits PRODUCT_WIDTH bits.
  always_ff @(posedge clk) begin
    re_cos_high <= PRODUCT_WIDTH'(in_re * cos_high);
    im_sin_high <= PRODUCT_WIDTH'(in_im * sin_high);
    im_cos_high <= PRODUCT_WIDTH'(in_im * cos_high);
    re_sin_high <= PRODUCT_WIDTH'(in_re * sin_high);
    re_cos_low <= PRODUCT_WIDTH'(in_re * cos_low);
    im_sin_low <= PRODUCT_WIDTH'(in_im * sin_low);
    im_cos_low <= PRODUCT_WIDTH'(in_im * cos_low);
    re_sin_low <= PRODUCT_WIDTH'(in_re * sin_low);
  end

  // sum each half, rounding constant in the low half
  assign high_sum_re = HIGH_WIDTH'(re_cos_high) + HIGH_WIDTH'(im_sin_high);
  assign high_sum_im = HIGH_WIDTH'(im_cos_high) - HIGH_WIDTH'(re_sin_high);
  assign low_sum_re = LOW_SUM_WIDTH'(re_cos_low) + LOW_SUM_WIDTH'(im_sin_low) + ROUNDING;
  assign low_sum_im = LOW_SUM_WIDTH'(im_cos_low) - LOW_SUM_WIDTH'(re_sin_low) + ROUNDING;

  // drop the low byte of the low half, add the halves and drop 14 fraction bits
  // The high half starts at bit 8, so that byte never carries into the total.
  assign low_re = LOW_WIDTH'(low_sum_re >>> 8);
  assign low_im = LOW_WIDTH'(low_sum_im >>> 8);
  assign total_re = high_sum_re + HIGH_WIDTH'(low_re);
  assign total_im = high_sum_im + HIGH_WIDTH'(low_im);

  always_ff @(posedge clk) begin
    out_re <= WIDTH_OUT'(total_re >>> 6);
    out_im <= WIDTH_OUT'(total_im >>> 6);
  end

endmodule
