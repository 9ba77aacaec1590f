// Quadratic fit, table update and bank commit

module qec_fit
  import qec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  dsp_config_t   config_value,
  input  logic          round_done,
  input  logic [2:0]    round_profile,
  input  logic          round_bank,
  input  logic          round_applied,
  input  logic [4:0]    round_chirps,
  output logic          sum_read_request,
  output logic [8:0]    sum_read_address,
  input  logic          sum_read_accept,
  input  logic          sum_read_valid,
  input  logic [31:0]   sum_read_phase,
  input  logic [31:0]   sum_read_gain,
  output logic          table_en,
  output logic          table_we,
  output logic [7:0]    table_addr,
  output logic [31:0]   table_wdata,
  input  logic [31:0]   table_rdata,
  output commit_t       commit_value,
  input  chirp_event_t  ramp_event,
  input  logic          fetch_request,
  input  logic [11:0]   fetch_address,
  output logic          fetch_done,
  output logic [31:0]   fetch_data,
  input  logic [15:0]   chirps_binned,
  input  logic [15:0]   chirps_dropped,
  input  logic [15:0]   chirp_cycles,
  output logic          busy,
  input  logic          scan_en
);

  localparam int PAIRS = 4 * SEGMENTS;
  localparam int PAIR_BITS = 2 + SEGMENT_BITS;

  // least-squares weights of the segment centres, integer arithmetic only
  function automatic longint centre(int segment);
    return 2 * longint'(segment) - longint'(SEGMENTS) + 1;
  endfunction

  function automatic longint power_sum(int power);
    longint total;
    longint term;
    total = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      term = 1;
      for (int factor = 0; factor < power; factor++) begin
        term = term * centre(segment);
      end
      total = total + term;
    end
    return total;
  endfunction

  // round half away from zero
  function automatic longint divide_rounded(longint numerator, longint denominator);
    longint numerator_magnitude;
    longint denominator_magnitude;
    longint quotient;
    numerator_magnitude = (numerator < 0) ? -numerator : numerator;
    denominator_magnitude = (denominator < 0) ? -denominator : denominator;
    quotient = (2 * numerator_magnitude + denominator_magnitude) / (2 * denominator_magnitude);
    return ((numerator < 0) != (denominator < 0)) ? -quotient : quotient;
  endfunction

  localparam longint SUM2 = power_sum(2);
  localparam longint SUM4 = power_sum(4);
  localparam longint DETERMINANT = SEGMENTS * SUM4 - SUM2 * SUM2;
  localparam longint SPAN = 5 * FFT_POINTS;

  function automatic longint weight_a_value(int segment);
    return divide_rounded((longint'(1) <<< 24) * (SUM4 - SUM2 * centre(segment) * centre(segment)), DETERMINANT);
  endfunction

  function automatic longint weight_b_value(int segment);
    return divide_rounded((longint'(1) <<< 32) * centre(segment), SUM2 * SPAN);
  endfunction

  function automatic longint weight_c_value(int segment);
    return divide_rounded((longint'(1) <<< 40) * (SEGMENTS * centre(segment) * centre(segment) - SUM2),
                          DETERMINANT * SPAN * SPAN);
  endfunction

  logic signed [23:0] weight_a [SEGMENTS];
  logic signed [21:0] weight_b [SEGMENTS];
  logic signed [19:0] weight_c [SEGMENTS];

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_weights
    assign weight_a[segment] = 24'(weight_a_value(segment));
    assign weight_b[segment] = 22'(weight_b_value(segment));
    assign weight_c[segment] = 20'(weight_c_value(segment));
  end

  // reciprocal of the chirp count, which is always 8 to 16
  function automatic longint reciprocal_value(int chirps);
    if (chirps < 8) begin
      return divide_rounded(65536, 8);
    end else if (chirps > 16) begin
      return divide_rounded(65536, 16);
    end
    return divide_rounded(65536, longint'(chirps));
  endfunction

  logic [13:0] reciprocal [32];

  for (genvar chirps = 0; chirps < 32; chirps++) begin : g_reciprocal
    assign reciprocal[chirps] = 14'(reciprocal_value(chirps));
  end

  // job, taken at round_done with the configuration in force
  logic                   fit_active;
  logic                   round_start;
  logic                   round_collision;
  logic [2:0]             job_profile;
  logic                   job_bank;
  logic                   job_applied;
  logic [4:0]             job_chirps;
  logic [13:0]            job_reciprocal;
  logic [15:0]            job_trim_gain;
  logic [1:0]             job_loop_shift;
  logic                   job_sample_rate;
  logic [11:0]            origin_delay;
  logic signed [15:0]     origin_value;
  logic signed [15:0]     job_origin;
  logic                   job_skip;
  logic [2:0]             slot;
  logic                   finish;

  assign round_start = round_done & (!fit_active | finish);
  assign round_collision = round_done & fit_active & !finish;

  // c0 = -4 * adc_delay - 1263 at 20 MSPS, -5 * adc_delay - 1260 at 25 MSPS, -21735..-1260
  assign origin_delay = config_value.adc_delay[round_profile];

  always_comb begin
    if (config_value.sample_rate) begin
      origin_value = -16'sd1260 - $signed({2'b00, origin_delay, 2'b00}) - $signed({4'b0000, origin_delay});
    end else begin
      origin_value = -16'sd1263 - $signed({2'b00, origin_delay, 2'b00});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_active <= 1'b0;
      slot <= '0;
    end else begin
      if (round_start) begin
        fit_active <= 1'b1;
      end else if (finish) begin
        fit_active <= 1'b0;
      end
      if (round_start) begin
        slot <= '0;
      end else if (fit_active) begin
        slot <= slot + 1'b1;
      end
    end
  end

  // keep the table and sum addresses known while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_profile <= '0;
      job_bank <= 1'b0;
    end else if (round_start) begin
      job_profile <= round_profile;
      job_bank <= round_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      job_applied <= round_applied;
      job_chirps <= round_chirps;
      job_reciprocal <= reciprocal[round_chirps];
      job_trim_gain <= config_value.trim_gain;
      job_loop_shift <= config_value.loop_shift;
      job_sample_rate <= config_value.sample_rate;
      job_origin <= origin_value;
    end
  end

  // read one pair per eight-cycle period, in address order
  logic                   read_waiting;
  logic                   read_outstanding;
  logic [PAIR_BITS:0]     read_count;
  logic                   pair_ready;
  logic signed [20:0]     pair_phase;
  logic signed [20:0]     pair_gain;
  logic                   release_pending;
  logic [2:0]             release_profile;
  logic                   release_request;
  logic                   reads_finished;

  assign reads_finished = !fit_active | (read_count == (PAIR_BITS+1)'(PAIRS));
  assign release_request = release_pending & !read_waiting & reads_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_outstanding <= 1'b0;
      read_count <= '0;
      pair_ready <= 1'b0;
    end else begin
      if (round_start) begin
        read_count <= '0;
      end else if (read_waiting & sum_read_accept) begin
        read_count <= read_count + 1'b1;
      end
      if (read_waiting & sum_read_accept) begin
        read_waiting <= 1'b0;
      end else if (fit_active & (slot == 3'd1) & !reads_finished & !read_outstanding & !pair_ready) begin
        read_waiting <= 1'b1;
      end
      if (read_waiting & sum_read_accept) begin
        read_outstanding <= 1'b1;
      end else if (sum_read_valid) begin
        read_outstanding <= 1'b0;
      end
      if (read_outstanding & sum_read_valid) begin
        pair_ready <= 1'b1;
      end else if (slot == 3'd0) begin
        pair_ready <= 1'b0;
      end
    end
  end

  // Only the low 21 bits are used: a round of at most 16 chirps of saturated errors stays within them.
  always_ff @(posedge clk) begin
    if (read_outstanding & sum_read_valid) begin
      pair_phase <= sum_read_phase[20:0];
      pair_gain <= sum_read_gain[20:0];
    end
  end

  assign sum_read_request = read_waiting | release_request;
  assign sum_read_address = read_waiting ? 9'({job_profile, read_count[PAIR_BITS-1:0]}) : 9'({release_profile, PAIR_BITS'(0)});

  // A round_done while busy is dropped, and one read of its first word releases sums_hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_profile <= '0;
    end else if (round_collision) begin
      release_pending <= 1'b1;
      release_profile <= round_profile;
    end else if (release_request & sum_read_accept) begin
      release_pending <= 1'b0;
    end
  end

  // pair pipeline, one token per pair and position since its start
  //   0   issue phase sum * RECIP      3   issue m * TRIM_GAIN       4   issue gain sum * RECIP
  //   6   clamp e                      7   issue WA * e, add g       9   issue WB * e
  //   10  issue WC * e, add to A       12  add to B                  13  add to C
  //   14  copy the sums after the last segment of a receiver
  logic                     pair_start;
  logic [14:1]              pair_token;
  logic [SEGMENT_BITS-1:0]  start_segment;
  logic [SEGMENT_BITS-1:0]  weight_segment;
  logic [SEGMENT_BITS-1:0]  start_count;
  logic signed [19:0]       error;
  logic                     first_segment;
  logic                     receiver_complete;

  assign pair_start = fit_active & (slot == 3'd0) & pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_token <= '0;
      start_count <= '0;
    end else begin
      pair_token <= {pair_token[13:1], pair_start};
      if (round_start) begin
        start_count <= '0;
      end else if (pair_start) begin
        start_count <= start_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      start_segment <= start_count;
    end
    if (pair_token[6]) begin
      weight_segment <= start_segment;
    end
  end

  assign first_segment = (weight_segment == '0);
  assign receiver_complete = pair_token[14] & (weight_segment == SEGMENT_BITS'(SEGMENTS - 1));

  // finalization state
  logic                   final_active;
  logic [5:0]             final_step;
  logic [1:0]             final_receiver;
  logic                   final_issue_low;
  logic                   final_issue_high;

  // shared multiplier: pair passes on slots 0 to 4 and 7, finalization passes on slots 5 and 6
  logic signed [24:0]     multiplier_a;
  logic signed [20:0]     multiplier_b;
  logic signed [45:0]     product;
  logic signed [55:0]     v0_work;
  logic signed [57:0]     d1_work;
  logic signed [45:0]     final_b;
  logic signed [45:0]     final_c;
  logic signed [20:0]     final_g;

  always_comb begin
    multiplier_a = '0;
    multiplier_b = '0;
    if (pair_start) begin
      multiplier_a = 25'(pair_phase);
      multiplier_b = 21'({1'b0, job_reciprocal});
    end else if (pair_token[3]) begin
      multiplier_a = 25'($signed(product[32:16]));
      multiplier_b = 21'({1'b0, job_trim_gain});
    end else if (pair_token[4]) begin
      multiplier_a = 25'(pair_gain);
      multiplier_b = 21'({1'b0, job_reciprocal});
    end else if (pair_token[7]) begin
      multiplier_a = 25'(weight_a[weight_segment]);
      multiplier_b = 21'(error);
    end else if (pair_token[9]) begin
      multiplier_a = 25'(weight_b[weight_segment]);
      multiplier_b = 21'(error);
    end else if (pair_token[10]) begin
      multiplier_a = 25'(weight_c[weight_segment]);
      multiplier_b = 21'(error);
    end else if (final_active) begin
      multiplier_b = 21'(job_origin);
      case (final_step)
        6'd7: multiplier_a = $signed({1'b0, final_c[23:0]});
        6'd8: multiplier_a = 25'($signed(final_c[40:24]));
        6'd15: multiplier_a = $signed({1'b0, d1_work[31:8]});
        6'd16: multiplier_a = 25'($signed(d1_work[55:32]));
        6'd23: multiplier_a = $signed({1'b0, final_b[23:0]});
        6'd24: multiplier_a = 25'($signed(final_b[42:24]));
        default: multiplier_a = '0;
      endcase
    end
  end

  qec_multiplier #(.A_WIDTH(25), .B_WIDTH(21), .LOW_BITS(10)) u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // error in trim units, sat20 of (m * TRIM_GAIN) >>> 8
  logic signed [37:0] error_wide;

  assign error_wide = product[45:8];

  always_ff @(posedge clk) begin
    if (pair_token[6]) begin
      if (error_wide > 38'sd524287) begin
        error <= 20'sd524287;
      end else if (error_wide < -38'sd524287) begin
        error <= -20'sd524287;
      end else begin
        error <= error_wide[19:0];
      end
    end
  end

  // accumulate G, A, B and C of the receiver on one adder
  // Every width here and in the finalization holds the largest value that clamped errors can give, so
  // nothing wraps where the arithmetic is specified in 64 bits.
  logic signed [44:0] sum_a;
  logic signed [42:0] sum_b;
  logic signed [40:0] sum_c;
  logic signed [20:0] sum_g;
  logic signed [44:0] accumulate_base;
  logic signed [44:0] accumulate_addend;
  logic signed [44:0] accumulate_result;

  always_comb begin
    accumulate_base = 45'(sum_a);
    accumulate_addend = 45'(product);
    if (pair_token[7]) begin
      accumulate_base = 45'(sum_g);
      accumulate_addend = 45'($signed(product[32:16]));
    end else if (pair_token[12]) begin
      accumulate_base = 45'(sum_b);
    end else if (pair_token[13]) begin
      accumulate_base = 45'(sum_c);
    end
    if (first_segment) begin
      accumulate_base = '0;
    end
  end

  assign accumulate_result = accumulate_base + accumulate_addend;

  always_ff @(posedge clk) begin
    if (pair_token[7]) begin
      sum_g <= accumulate_result[20:0];
    end
  end

  // A, B and C each load through a clock gate at their token
  logic sum_a_clock;
  logic sum_b_clock;
  logic sum_c_clock;

  qec_clock_gate u_sum_a_gate (
    .clk         (clk),
    .enable      (pair_token[10]),
    .test_enable (scan_en),
    .gated_clk   (sum_a_clock)
  );

  always_ff @(posedge sum_a_clock) begin
    sum_a <= accumulate_result;
  end

  qec_clock_gate u_sum_b_gate (
    .clk         (clk),
    .enable      (pair_token[12]),
    .test_enable (scan_en),
    .gated_clk   (sum_b_clock)
  );

  always_ff @(posedge sum_b_clock) begin
    sum_b <= accumulate_result[42:0];
  end

  qec_clock_gate u_sum_c_gate (
    .clk         (clk),
    .enable      (pair_token[13]),
    .test_enable (scan_en),
    .gated_clk   (sum_c_clock)
  );

  always_ff @(posedge sum_c_clock) begin
    sum_c <= accumulate_result[40:0];
  end

  // finalization steps, counted from the copy of the sums
  //   7, 8    issue C * c0                       9       final_c = k C
  //   10, 11  d1_work = C * c0                   12      final_c = k^2 C
  //   15, 16  issue (d1_work >>> 8) * c0         17      d1_work = k d1_work
  //   18, 19  v0_work += that product >>> 8      18      d1_work = (2 d1_work + final_c) >>> 16
  //   23, 24  issue B * c0                       25      final_b = k B
  //   26, 27  v0_work += (B * c0) >>> 8          26      d1_work += final_b >>> 8, giving d1_fit
  //   28..30  read the old words                 31..33  add the scaled fits to the old words
  //   32..35  write words 0 to 3                 36      commit after the last receiver
  // The step k is 4 at 20 MSPS and 5 at 25 MSPS. A scaling by k is one addition, 4x + x at 25 MSPS and
  // 4x + 0 at 20 MSPS, and k^2 C takes two of them, so no step adds more than two wide operands. C, C c0
  // and B are scaled in place once their products with c0 have been issued, and d2_fit = (2 k^2 C) >>> 16
  // is then final_c >>> 15. d1_work is 58 bits wide to hold k C c0, below 2^57 in magnitude, and the
  // sum with k^2 C is formed in 60 bits ahead of the shift.
  // A wide factor x + y * 2^24 goes through the multiplier as its unsigned low 24 bits x and its signed
  // high part y. The shifted partial products add up exactly, because (x + y * 2^24) >>> 8 is
  // (x >>> 8) + y * 2^16.
  logic signed [45:0]   c_scaled;
  logic signed [57:0]   d1_scaled;
  logic signed [59:0]   d1_sum;
  logic signed [45:0]   b_scaled;
  logic signed [43:0]   final_sum;
  logic signed [43:0]   update;
  logic signed [31:0]   old_word;
  logic signed [31:0]   saturated;
  logic signed [15:0]   gain_mean;
  logic signed [20:0]   gain_shifted;
  logic [7:0]           fit_sequence;
  logic                 state_blocks;

  assign final_issue_low = final_active & ((final_step == 6'd7) | (final_step == 6'd15) | (final_step == 6'd23));
  assign final_issue_high = final_active & ((final_step == 6'd8) | (final_step == 6'd16) | (final_step == 6'd24));

  // scale C, C c0 and B by the step
  assign c_scaled = (final_c <<< 2) + (job_sample_rate ? final_c : 46'sd0);
  assign d1_scaled = (d1_work <<< 2) + (job_sample_rate ? d1_work : 58'sd0);
  assign b_scaled = (final_b <<< 2) + (job_sample_rate ? final_b : 46'sd0);

  // add k^2 C to 2k C c0
  assign d1_sum = (60'(d1_work) <<< 1) + 60'(final_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_active <= 1'b0;
      final_step <= '0;
      final_receiver <= '0;
    end else begin
      if (round_start) begin
        final_receiver <= '0;
      end else if (final_active & (final_step == 6'd36)) begin
        final_receiver <= final_receiver + 1'b1;
      end
      if (receiver_complete) begin
        final_active <= 1'b1;
        final_step <= 6'd1;
      end else if (final_active) begin
        final_active <= (final_step != 6'd36);
        final_step <= final_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (receiver_complete) begin
      final_g <= sum_g;
    end
  end

  // The finalization registers load through clock gates, each opened at the copy of the sums or at
  // its own steps. The copy takes precedence, and d1_work holds at it.
  logic v0_load;
  logic d1_load;
  logic final_b_load;
  logic final_c_load;
  logic v0_clock;
  logic d1_clock;
  logic final_b_clock;
  logic final_c_clock;

  assign v0_load = receiver_complete | (final_active & ((final_step == 6'd18) | (final_step == 6'd19) |
                                                        (final_step == 6'd26) | (final_step == 6'd27)));
  assign d1_load = !receiver_complete & final_active & ((final_step == 6'd10) | (final_step == 6'd11) |
                                                        (final_step == 6'd17) | (final_step == 6'd18) |
                                                        (final_step == 6'd26));
  assign final_b_load = receiver_complete | (final_active & (final_step == 6'd25));
  assign final_c_load = receiver_complete | (final_active & ((final_step == 6'd9) | (final_step == 6'd12)));

  qec_clock_gate u_v0_work_gate (
    .clk         (clk),
    .enable      (v0_load),
    .test_enable (scan_en),
    .gated_clk   (v0_clock)
  );

  always_ff @(posedge v0_clock) begin
    if (receiver_complete) begin
      v0_work <= 56'(sum_a);
    end else if ((final_step == 6'd18) | (final_step == 6'd26)) begin
      v0_work <= v0_work + 56'(product >>> 8);
    end else begin
      v0_work <= v0_work + (56'(product) <<< 16);
    end
  end

  qec_clock_gate u_d1_work_gate (
    .clk         (clk),
    .enable      (d1_load),
    .test_enable (scan_en),
    .gated_clk   (d1_clock)
  );

  always_ff @(posedge d1_clock) begin
    case (final_step)
      6'd10: d1_work <= 58'(product);
      6'd11: d1_work <= d1_work + (58'(product) <<< 24);
      6'd17: d1_work <= d1_scaled;
      6'd18: d1_work <= 58'(d1_sum >>> 16);
      default: d1_work <= d1_work + 58'(final_b >>> 8);
    endcase
  end

  qec_clock_gate u_final_b_gate (
    .clk         (clk),
    .enable      (final_b_load),
    .test_enable (scan_en),
    .gated_clk   (final_b_clock)
  );

  always_ff @(posedge final_b_clock) begin
    if (receiver_complete) begin
      final_b <= 46'(sum_b);
    end else begin
      final_b <= b_scaled;
    end
  end

  qec_clock_gate u_final_c_gate (
    .clk         (clk),
    .enable      (final_c_load),
    .test_enable (scan_en),
    .gated_clk   (final_c_clock)
  );

  always_ff @(posedge final_c_clock) begin
    if (receiver_complete) begin
      final_c <= 46'(sum_c);
    end else begin
      final_c <= c_scaled;
    end
  end

  // add the scaled fit to the old word
  assign old_word = job_applied ? $signed(table_rdata) : 32'sd0;

  always_comb begin
    case (final_step)
      6'd31: update = 44'(v0_work >>> (5'd12 + 5'(job_loop_shift)));
      6'd32: update = 44'(d1_work >>> (5'd8 + 5'(job_loop_shift)));
      default: update = 44'(final_c >>> (5'd15 + 5'(job_loop_shift)));
    endcase
  end

  logic final_sum_clock;

  qec_clock_gate u_final_sum_gate (
    .clk         (clk),
    .enable      (final_active & (final_step >= 6'd31) & (final_step <= 6'd33)),
    .test_enable (scan_en),
    .gated_clk   (final_sum_clock)
  );

  always_ff @(posedge final_sum_clock) begin
    final_sum <= 44'(old_word) + update;
  end

  always_comb begin
    saturated = final_sum[31:0];
    if (final_sum > 44'sd2147483647) begin
      saturated = 32'sd2147483647;
    end else if (final_sum < -44'sd2147483647) begin
      saturated = -32'sd2147483647;
    end
  end

  assign gain_shifted = final_g >>> SEGMENT_BITS;

  always_comb begin
    gain_mean = gain_shifted[15:0];
    if (gain_shifted > 21'sd32767) begin
      gain_mean = 16'sd32767;
    end else if (gain_shifted < -21'sd32767) begin
      gain_mean = -16'sd32767;
    end
  end

  // skip the whole fit if the ramp already shows the target bank valid
  assign state_blocks = ramp_event.state.valid[job_profile] & (ramp_event.state.bank[job_profile] == !job_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_skip <= 1'b0;
    end else if (round_start) begin
      job_skip <= 1'b0;
    end else if (final_active & (final_step == 6'd31) & (final_receiver == 2'd0)) begin
      job_skip <= state_blocks;
    end
  end

  // table port 0: the fit first, fetch reads in the other cycles
  logic         fit_table_read;
  logic         fit_table_write;
  logic [1:0]   table_word;
  logic [31:0]  fit_table_data;
  logic         fetch_table_pending;
  logic [7:0]   fetch_table_address;
  logic         fetch_table_issue;
  logic [2:0]   fetch_table_pipe;

  assign fit_table_read = final_active & job_applied & (final_step >= 6'd28) & (final_step <= 6'd30);
  assign fit_table_write = final_active & !job_skip & (final_step >= 6'd32) & (final_step <= 6'd35);
  assign table_word = fit_table_read ? 2'(final_step - 6'd28) : 2'(final_step - 6'd32);
  assign fit_table_data = (final_step == 6'd35) ? {fit_sequence + 8'd1, 3'b000, job_chirps, gain_mean} : saturated;
  assign fetch_table_issue = fetch_table_pending & !fit_table_read & !fit_table_write;

  assign table_en = fit_table_read | fit_table_write | fetch_table_issue;
  assign table_we = fit_table_write;
  assign table_addr = fetch_table_issue ? fetch_table_address :
                      {fit_table_write ? !job_bank : job_bank, job_profile, final_receiver, table_word};
  assign table_wdata = fit_table_data;

  // commit and counters
  logic         commit_now;
  logic [15:0]  fits_committed;
  logic [15:0]  fits_skipped;

  assign finish = final_active & (final_step == 6'd36) & (final_receiver == 2'd3);
  assign commit_now = finish & !job_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_value <= '0;
      fits_committed <= '0;
      fits_skipped <= '0;
      fit_sequence <= '0;
    end else begin
      if (commit_now) begin
        commit_value.valid[job_profile] <= 1'b1;
        commit_value.bank[job_profile] <= !job_bank;
        fit_sequence <= fit_sequence + 1'b1;
        if (fits_committed != 16'hFFFF) begin
          fits_committed <= fits_committed + 1'b1;
        end
      end
      if (((finish & job_skip) | round_collision) & (fits_skipped != 16'hFFFF)) begin
        fits_skipped <= fits_skipped + 1'b1;
      end
    end
  end

  // fetch reads
  logic [31:0] fetch_value;

  always_comb begin
    case (fetch_address)
      12'h100: fetch_value = {16'd0, chirps_binned};
      12'h101: fetch_value = {16'd0, chirps_dropped};
      12'h102: fetch_value = {16'd0, fits_committed};
      12'h103: fetch_value = {16'd0, commit_value.bank, commit_value.valid};
      12'h104: fetch_value = {16'd0, fits_skipped};
      12'h105: fetch_value = {16'd0, chirp_cycles};
      12'h106: fetch_value = {11'd0, config_value.sample_rate, config_value.loop_shift, config_value.average_chirps, config_value.tone_bin, 6'd0, config_value.gate_enable, config_value.measure_enable};
      12'h107: fetch_value = {16'd0, config_value.trim_gain};
      12'h110: fetch_value = {20'd0, config_value.adc_delay[0]};
      12'h111: fetch_value = {20'd0, config_value.adc_delay[1]};
      12'h112: fetch_value = {20'd0, config_value.adc_delay[2]};
      12'h113: fetch_value = {20'd0, config_value.adc_delay[3]};
      12'h114: fetch_value = {20'd0, config_value.adc_delay[4]};
      12'h115: fetch_value = {20'd0, config_value.adc_delay[5]};
      12'h116: fetch_value = {20'd0, config_value.adc_delay[6]};
      12'h117: fetch_value = {20'd0, config_value.adc_delay[7]};
      default: fetch_value = {16'hDEAD, 4'd0, fetch_address};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_table_pending <= 1'b0;
      fetch_table_address <= '0;
      fetch_table_pipe <= '0;
      fetch_done <= 1'b0;
      fetch_data <= '0;
    end else begin
      if (fetch_request & (fetch_address[11:8] == 4'd0)) begin
        fetch_table_pending <= 1'b1;
        fetch_table_address <= fetch_address[7:0];
      end else if (fetch_table_issue) begin
        fetch_table_pending <= 1'b0;
      end
      fetch_table_pipe <= {fetch_table_pipe[1:0], fetch_table_issue};
      fetch_done <= (fetch_request & (fetch_address[11:8] != 4'd0)) | fetch_table_pipe[2];
      if (fetch_request & (fetch_address[11:8] != 4'd0)) begin
        fetch_data <= fetch_value;
      end else if (fetch_table_pipe[2]) begin
        fetch_data <= table_rdata;
      end
    end
  end

  assign busy = fit_active | release_pending | fetch_table_pending | (fetch_table_pipe != '0);

  // a second round never ends while a fit runs
  assert property (@(posedge clk) disable iff (!rst_n) !round_collision)
    else $error("round_done of profile %0d while the fit is busy", round_profile);

  // read data comes after the running pair has issued its gain product
  assert property (@(posedge clk) disable iff (!rst_n) !(read_outstanding & sum_read_valid & (pair_start | (pair_token[3:1] != '0))))
    else $error("sum read data too early for the pair pipeline");

  // a receiver's finalization ends before the next receiver's sums are complete
  assert property (@(posedge clk) disable iff (!rst_n) !(receiver_complete & final_active))
    else $error("receiver sums complete during a finalization");

  // the pair and finalization passes never meet on the multiplier
  assert property (@(posedge clk) disable iff (!rst_n)
    !((pair_start | pair_token[3] | pair_token[4] | pair_token[7] | pair_token[9] | pair_token[10]) & (final_issue_low | final_issue_high)))
    else $error("multiplier slot taken twice");

endmodule
