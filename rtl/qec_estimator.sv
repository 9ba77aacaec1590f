// Per-segment phase and gain error and their sums

module qec_estimator
  import qec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  measure_enable,
  input  logic                  bin_start,
  input  logic                  bin_cut,
  input  logic                  fft_valid,
  input  logic [TAG_WIDTH-1:0]  fft_tag,
  input  logic signed [16:0]    tone_re,
  input  logic signed [16:0]    tone_im,
  input  logic signed [16:0]    image_re,
  input  logic signed [16:0]    image_im,
  input  logic [4:0]            average_chirps,
  output logic                  phase_en,
  output logic                  phase_we,
  output logic [8:0]            phase_addr,
  output logic [31:0]           phase_wdata,
  input  logic [31:0]           phase_rdata,
  output logic                  gain_en,
  output logic                  gain_we,
  output logic [8:0]            gain_addr,
  output logic [31:0]           gain_wdata,
  input  logic [31:0]           gain_rdata,
  input  logic                  sum_read_request,
  input  logic [8:0]            sum_read_address,
  output logic                  sum_read_accept,
  output logic                  sum_read_valid,
  output logic [31:0]           sum_read_phase,
  output logic [31:0]           sum_read_gain,
  output logic                  round_done,
  output logic [2:0]            round_profile,
  output logic                  round_bank,
  output logic                  round_applied,
  output logic [4:0]            round_chirps,
  output logic                  sums_hold,
  output logic                  busy,
  input  logic                  scan_en
);

  localparam int INDEX_BITS = 2 + SEGMENT_BITS;
  localparam int LAST_INDEX = 4 * SEGMENTS - 1;

  // the sum macros hold every profile and receiver only up to 16 segments
  if (SEGMENTS > 16) begin : g_segments_unsupported
    $error("the estimator needs FFT_POINTS of 16 or more");
  end

  // tag fields, MSB first
  typedef struct packed {
    logic                     applied;
    logic                     bank;
    logic [2:0]               profile;
    logic [1:0]               receiver;
    logic [SEGMENT_BITS-1:0]  segment;
    logic                     last;
  } segment_tag_t;

  // stage A: capture the pair and form the products in six multiplier passes
  logic                    product_stage_valid;
  logic [3:0]              product_step;
  segment_tag_t            product_tag;
  logic signed [16:0]      tone_re_q;
  logic signed [16:0]      tone_im_q;
  logic signed [16:0]      image_re_q;
  logic signed [16:0]      image_im_q;
  logic signed [16:0]      multiplier_a;
  logic signed [16:0]      multiplier_b;
  logic signed [33:0]      product;
  logic signed [34:0]      product_sum;
  logic signed [34:0]      partial_sum;
  logic [33:0]             sum_magnitude;
  logic [33:0]             real_magnitude;
  logic [33:0]             imaginary_magnitude;
  logic                    real_negative;
  logic                    imaginary_negative;
  logic [33:0]             tone_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_stage_valid <= 1'b0;
      product_step <= '0;
    end else if (fft_valid) begin
      product_stage_valid <= 1'b1;
      product_step <= '0;
    end else if (product_stage_valid) begin
      product_stage_valid <= (product_step != 4'd8);
      product_step <= product_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_valid) begin
      product_tag <= segment_tag_t'(fft_tag);
      tone_re_q <= tone_re;
      tone_im_q <= tone_im;
      image_re_q <= image_re;
      image_im_q <= image_im;
    end
  end

  // choose operands: Ir*Tr, Ii*Ti, Ir*Ti, Ii*Tr, Tr*Tr, Ti*Ti
  always_comb begin
    multiplier_a = tone_re_q;
    multiplier_b = tone_re_q;
    case (product_step)
      4'd0: begin
        multiplier_a = image_re_q;
        multiplier_b = tone_re_q;
      end
      4'd1: begin
        multiplier_a = image_im_q;
        multiplier_b = tone_im_q;
      end
      4'd2: begin
        multiplier_a = image_re_q;
        multiplier_b = tone_im_q;
      end
      4'd3: begin
        multiplier_a = image_im_q;
        multiplier_b = tone_re_q;
      end
      4'd4: begin
        multiplier_a = tone_re_q;
        multiplier_b = tone_re_q;
      end
      4'd5: begin
        multiplier_a = tone_im_q;
        multiplier_b = tone_im_q;
      end
      default: begin
        multiplier_a = tone_re_q;
        multiplier_b = tone_re_q;
      end
    endcase
  end

  qec_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(8)) u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // combine the products three steps after their issue, P_re at 4, P_im at 6 and M at 8
  assign product_sum = (product_step == 4'd4) ? partial_sum - 35'(product) : partial_sum + 35'(product);
  assign sum_magnitude = product_sum[34] ? 34'(-product_sum) : product_sum[33:0];
  assign tone_power = product_sum[33:0];

  // each result loads through a clock gate at its step
  logic partial_sum_clock;
  logic real_clock;
  logic imaginary_clock;

  qec_clock_gate u_partial_sum_gate (
    .clk         (clk),
    .enable      ((product_step == 4'd3) | (product_step == 4'd5) | (product_step == 4'd7)),
    .test_enable (scan_en),
    .gated_clk   (partial_sum_clock)
  );

  always_ff @(posedge partial_sum_clock) begin
    partial_sum <= 35'(product);
  end

  qec_clock_gate u_real_magnitude_gate (
    .clk         (clk),
    .enable      (product_step == 4'd4),
    .test_enable (scan_en),
    .gated_clk   (real_clock)
  );

  always_ff @(posedge real_clock) begin
    real_negative <= product_sum[34];
    real_magnitude <= sum_magnitude;
  end

  qec_clock_gate u_imaginary_magnitude_gate (
    .clk         (clk),
    .enable      (product_step == 4'd6),
    .test_enable (scan_en),
    .gated_clk   (imaginary_clock)
  );

  always_ff @(posedge imaginary_clock) begin
    imaginary_negative <= product_sum[34];
    imaginary_magnitude <= sum_magnitude;
  end

  // stage B: two dividers for 2^17 |P| / M, 15 quotient bits each
  logic                    divide_load;
  logic                    divide_valid;
  logic [3:0]              divide_step;
  logic                    divide_done;
  segment_tag_t            divide_tag;
  logic [33:0]             divisor;
  logic                    real_saturated;
  logic                    imaginary_saturated;
  logic                    real_negative_q;
  logic                    imaginary_negative_q;
  logic                    power_zero;
  logic [14:0]             real_quotient;
  logic [14:0]             imaginary_quotient;

  assign divide_load = product_stage_valid & (product_step == 4'd8);
  assign divide_done = divide_valid & (divide_step == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
      divide_step <= '0;
    end else if (divide_load) begin
      divide_valid <= 1'b1;
      divide_step <= '0;
    end else if (divide_valid) begin
      divide_valid <= !divide_done;
      divide_step <= divide_step + 1'b1;
    end
  end

  // A quotient of 2^15 or more saturates, which is 4 |P| >= M. The divider's operands load through
  // one clock gate.
  logic divide_clock;

  qec_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (scan_en),
    .gated_clk   (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    divide_tag <= product_tag;
    divisor <= tone_power;
    power_zero <= (tone_power == '0);
    real_saturated <= ({real_magnitude, 2'b00} >= {2'b00, tone_power});
    imaginary_saturated <= ({imaginary_magnitude, 2'b00} >= {2'b00, tone_power});
    real_negative_q <= real_negative;
    imaginary_negative_q <= imaginary_negative;
  end

  qec_divider #(.DIVISOR_WIDTH(34), .QUOTIENT_BITS(15)) u_divider_real (
    .clk             (clk),
    .load            (divide_load),
    .step            (divide_valid & !divide_done),
    .start_remainder ({real_magnitude[31:0], 2'b00}),
    .divisor         (divisor),
    .quotient        (real_quotient)
  );

  qec_divider #(.DIVISOR_WIDTH(34), .QUOTIENT_BITS(15)) u_divider_imaginary (
    .clk             (clk),
    .load            (divide_load),
    .step            (divide_valid & !divide_done),
    .start_remainder ({imaginary_magnitude[31:0], 2'b00}),
    .divisor         (divisor),
    .quotient        (imaginary_quotient)
  );

  // signed, saturated results
  logic [14:0]          phase_magnitude;
  logic [14:0]          gain_magnitude;
  logic signed [15:0]   phase_value;
  logic signed [15:0]   gain_value;

  always_comb begin
    phase_magnitude = imaginary_saturated ? 15'h7FFF : imaginary_quotient;
    gain_magnitude = real_saturated ? 15'h7FFF : real_quotient;
    if (power_zero) begin
      phase_magnitude = '0;
      gain_magnitude = '0;
    end
    phase_value = imaginary_negative_q ? -$signed({1'b0, phase_magnitude}) : $signed({1'b0, phase_magnitude});
    gain_value = real_negative_q ? $signed({1'b0, gain_magnitude}) : -$signed({1'b0, gain_magnitude});
  end

  // stage C: write the first chirp of a round, read, add and write the later ones
  logic                    access_valid;
  logic [2:0]              access_step;
  segment_tag_t            access_tag;
  logic                    access_enabled;
  logic                    access_first;
  logic signed [15:0]      phase_result;
  logic signed [15:0]      gain_result;
  logic [31:0]             phase_total;
  logic [31:0]             gain_total;
  logic                    access_read;
  logic                    access_write;
  logic                    access_any;
  logic [8:0]              access_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_step <= '0;
    end else if (divide_done) begin
      access_valid <= 1'b1;
      access_step <= '0;
    end else if (access_valid) begin
      access_valid <= (access_step != 3'd4);
      access_step <= access_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      access_tag <= divide_tag;
      phase_result <= phase_value;
      gain_result <= gain_value;
    end
  end

  // both totals load through one clock gate
  logic total_clock;

  qec_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (access_step == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    phase_total <= phase_rdata + 32'(phase_result);
    gain_total <= gain_rdata + 32'(gain_result);
  end

  assign access_read = access_valid & access_enabled & !access_first & (access_step == 3'd0);
  assign access_write = access_valid & access_enabled & (access_first ? (access_step == 3'd0) : (access_step == 3'd4));
  assign access_any = access_read | access_write;
  assign access_address = 9'({access_tag.profile, access_tag.receiver, access_tag.segment});

  // rounds per profile
  logic [7:0]              round_active;
  logic [7:0][4:0]         round_count;
  logic [7:0]              round_bank_state;
  logic [7:0]              round_applied_state;
  logic                    chirp_open;
  logic                    chirp_first;
  logic                    chirp_start;
  logic                    new_round;
  logic [2:0]              divide_profile;
  logic [2:0]              access_profile;
  logic [4:0]              chirp_target;
  logic [4:0]              count_next;
  logic                    round_end;
  logic                    measure_q;
  logic                    abandon;
  logic                    entering_q;
  logic                    skip_q;
  logic                    first_pair;

  assign divide_profile = divide_tag.profile;
  assign chirp_start = (divide_tag.receiver == '0) & (divide_tag.segment == '0);
  assign first_pair = divide_done & chirp_start;
  assign new_round = !round_active[divide_profile] |
                     (round_bank_state[divide_profile] != divide_tag.bank) |
                     (round_applied_state[divide_profile] != divide_tag.applied);

  // clamp the round length to 8..16 chirps
  always_comb begin
    chirp_target = average_chirps;
    if (average_chirps < 5'd8) begin
      chirp_target = 5'd8;
    end else if (average_chirps > 5'd16) begin
      chirp_target = 5'd16;
    end
  end

  assign access_profile = access_tag.profile;
  assign count_next = round_count[access_profile] + 1'b1;
  assign round_end = access_valid & access_enabled & (access_step == 3'd4) & access_tag.last & !abandon;

  // When measure_enable falls, every round under way is abandoned, and so is the chirp being binned: the
  // one in stage C, or the one whose binning has started but whose first pair has not reached it yet.
  // Sums it has written are never read, because the next chirp of its profile starts a new round. A chirp
  // that starts binning cut, its codes sent to 512 by a clk_ramp reset, is skipped in the same way and
  // leaves its round as it was.
  assign abandon = measure_q & !measure_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_q <= 1'b0;
      entering_q <= 1'b0;
      skip_q <= 1'b0;
    end else begin
      measure_q <= measure_enable;
      if (bin_start) begin
        entering_q <= 1'b1;
      end else if (first_pair) begin
        entering_q <= 1'b0;
      end
      if (abandon) begin
        skip_q <= (entering_q & !first_pair) | (bin_start & bin_cut);
      end else if (bin_start) begin
        skip_q <= bin_cut;
      end else if (first_pair) begin
        skip_q <= 1'b0;
      end
    end
  end

  // segments outside an open chirp are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_open <= 1'b0;
      chirp_first <= 1'b0;
      access_enabled <= 1'b0;
      access_first <= 1'b0;
      round_active <= '0;
      round_count <= '0;
      round_bank_state <= '0;
      round_applied_state <= '0;
    end else begin
      if (divide_done) begin
        access_enabled <= chirp_start ? !skip_q : chirp_open;
        access_first <= chirp_start ? new_round : chirp_first;
        if (chirp_start) begin
          chirp_open <= !skip_q & !divide_tag.last;
          chirp_first <= new_round;
        end else if (divide_tag.last) begin
          chirp_open <= 1'b0;
        end
        if (chirp_start & !skip_q & new_round) begin
          round_active[divide_profile] <= 1'b1;
          round_count[divide_profile] <= '0;
          round_bank_state[divide_profile] <= divide_tag.bank;
          round_applied_state[divide_profile] <= divide_tag.applied;
        end
      end
      if (round_end) begin
        round_count[access_profile] <= count_next;
        if (count_next >= chirp_target) begin
          round_active[access_profile] <= 1'b0;
        end
      end
      if (abandon) begin
        chirp_open <= 1'b0;
        access_enabled <= 1'b0;
        round_active <= '0;
      end
    end
  end

  // announce a finished round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_done <= 1'b0;
      round_profile <= '0;
      round_bank <= 1'b0;
      round_applied <= 1'b0;
      round_chirps <= '0;
      sums_hold <= 1'b0;
    end else begin
      round_done <= round_end & (count_next >= chirp_target);
      if (round_end & (count_next >= chirp_target)) begin
        round_profile <= access_profile;
        round_bank <= round_bank_state[access_profile];
        round_applied <= round_applied_state[access_profile];
        round_chirps <= count_next;
        sums_hold <= 1'b1;
      end else if (sum_read_accept) begin
        sums_hold <= 1'b0;
      end
    end
  end

  // sum macro ports, estimator first, fit reads in the free cycles
  logic [2:0] read_pipe;

  assign sum_read_accept = sum_read_request & !access_any;

  assign phase_en = access_any | sum_read_accept;
  assign phase_we = access_write;
  assign phase_addr = access_any ? access_address : sum_read_address;
  assign phase_wdata = access_first ? 32'(phase_result) : phase_total;
  assign gain_en = access_any | sum_read_accept;
  assign gain_we = access_write;
  assign gain_addr = access_any ? access_address : sum_read_address;
  assign gain_wdata = access_first ? 32'(gain_result) : gain_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], sum_read_accept};
    end
  end

  assign sum_read_valid = read_pipe[2];
  assign sum_read_phase = phase_rdata;
  assign sum_read_gain = gain_rdata;

  assign busy = fft_valid | product_stage_valid | divide_valid | access_valid | round_done | (read_pipe != '0);

  // track the fit's reads of the last round for the overwrite check
  logic                   check_pending;
  logic [2:0]             check_profile;
  logic [INDEX_BITS:0]    check_next;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS-1:0]  write_index;

  assign read_index = sum_read_address[INDEX_BITS-1:0];
  assign write_index = access_address[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_profile <= '0;
      check_next <= '0;
    end else if (round_done) begin
      check_pending <= 1'b1;
      check_profile <= round_profile;
      check_next <= '0;
    end else if (sum_read_accept & check_pending & (sum_read_address[INDEX_BITS+2:INDEX_BITS] == check_profile)) begin
      check_next <= {1'b0, read_index} + 1'b1;
      check_pending <= (read_index != INDEX_BITS'(LAST_INDEX));
    end
  end

  // a sum is never written before the fit has read it
  assert property (@(posedge clk) disable iff (!rst_n)
    !(access_write & check_pending & (access_profile == check_profile) & ({1'b0, write_index} >= check_next)))
    else $error("sum %0h written before the fit read it", access_address);

  // one chirp at a time between the start of its binning and its first pair
  assert property (@(posedge clk) disable iff (!rst_n) !(bin_start & entering_q))
    else $error("binning started before the last chirp's first pair arrived");

  // pairs come at most once per segment time
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fft_valid & product_stage_valid))
    else $error("tone and image pair while the last one is still in the products");

endmodule
