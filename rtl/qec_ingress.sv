// ADC capture, DC removal and FIFO write side

module qec_ingress
  import qec_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       por_n,
  input  logic                                       scan_en,
  input  logic [RECEIVERS-1:0][11:0]                 adc_i,
  input  logic [RECEIVERS-1:0][11:0]                 adc_q,
  input  logic                                       adc_valid,
  input  adc_config_t                                config_value,
  input  logic [5:0]                                 read_pointer_gray,
  input  logic                                       discard_done,
  output logic [5:0]                                 write_pointer_gray,
  output logic                                       discard_request,
  output logic [FIFO_DEPTH-1:0][FIFO_WORD_BITS-1:0]  fifo_words,
  input  logic                                       stop_request,
  output logic                                       stop_ack,
  input  logic                                       fetch_request,
  input  logic [11:0]                                fetch_address,
  output logic                                       fetch_done,
  output logic [31:0]                                fetch_data
);

  localparam int CHANNELS = 2 * RECEIVERS;

  logic [CHANNELS-1:0][11:0]  channel_sample;
  logic [CHANNELS-1:0][11:0]  channel_output;
  logic [CHANNELS-1:0][11:0]  dc_levels;
  logic                       dc_pending_q;
  logic [3:0]                 dc_shift_q;
  logic                       take;
  logic                       first;
  logic                       full;
  logic                       lose;
  logic                       write;
  logic [FIFO_DEPTH-1:0]      slot_write;
  logic [FIFO_WORD_BITS-1:0]  fifo_word;
  logic [7:0]                 sample_count_q;
  logic                       valid_last_q;
  logic                       aligned_q;
  logic                       dropping_q;
  logic [15:0]                overflow_chirps_q;
  logic [15:0]                samples_accepted_q;
  logic [5:0]                 write_binary_q;
  logic [5:0]                 write_binary_next;
  logic [5:0]                 write_gray_q;
  logic [5:0]                 read_pointer_sync;
  logic [5:0]                 read_binary;
  logic [5:0]                 pointer_distance;
  logic                       discard_done_sync;
  logic                       discard_request_q;
  logic                       discarded_q;
  logic                       write_ready;
  logic                       stop_sync;
  logic                       stop_ack_q;
  logic                       fetch_done_q;
  logic [31:0]                fetch_data_q;
  logic [31:0]                fetch_value;

  // order channels as I then Q of each receiver
  for (genvar receiver = 0; receiver < RECEIVERS; receiver++) begin : g_channel_map
    assign channel_sample[2*receiver]   = adc_i[receiver];
    assign channel_sample[2*receiver+1] = adc_q[receiver];
  end

  // Apply each estimate step one edge after its sample, from registered copies of the sample and the
  // shift. The pins then reach only the subtraction, the saturation and the FIFO storage, while the
  // estimate in force still includes every sample taken before the current one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_pending_q <= 1'b0;
      dc_shift_q   <= '0;
    end else begin
      dc_pending_q <= take & config_value.dc_enable;
      dc_shift_q   <= config_value.dc_shift;
    end
  end

  // remove DC between the pins and the FIFO storage
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_dc
    logic signed [11:0] sample;
    logic signed [11:0] sample_q;
    logic signed [19:0] dc_acc_q;
    logic signed [19:0] dc_acc_now;
    logic signed [11:0] dc_level;
    logic signed [12:0] corrected;
    logic signed [19:0] scaled;
    logic signed [20:0] difference;
    logic signed [20:0] step;
    logic signed [21:0] dc_next;
    logic        [11:0] output_value;

    assign sample = channel_sample[channel];

    // Keep the last sample for the deferred step. It feeds only the estimate, never the FIFO.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        sample_q <= '0;
      else
        sample_q <= sample;
    end

    // move the estimate toward the last sample by 2^-dc_shift
    assign scaled     = {sample_q, 8'h00};
    assign difference = 21'(scaled) - 21'(dc_acc_q);
    assign step       = difference >>> dc_shift_q;
    assign dc_next    = 22'(dc_acc_q) + 22'(step);
    assign dc_acc_now = dc_pending_q ? dc_next[19:0] : dc_acc_q;
    assign dc_level   = dc_acc_now[19:8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        dc_acc_q <= '0;
      else
        dc_acc_q <= dc_acc_now;
    end

    // subtract the integer part of the estimate and saturate
    assign corrected = 13'(sample) - 13'(dc_level);

    always_comb begin
      if (!config_value.dc_enable)
        output_value = sample;
      else if (corrected > 13'sd2047)
        output_value = 12'h7FF;
      else if (corrected < -13'sd2048)
        output_value = 12'h800;
      else
        output_value = corrected[11:0];
    end

    assign channel_output[channel] = output_value;
    assign dc_levels[channel]      = dc_level;
  end

  // pack the first flag, then I and Q of receivers 3 to 0
  assign fifo_word[FIFO_WORD_BITS-1] = first;

  for (genvar receiver = 0; receiver < RECEIVERS; receiver++) begin : g_word
    assign fifo_word[24*receiver+23 -: 12] = channel_output[2*receiver];
    assign fifo_word[24*receiver+11 -: 12] = channel_output[2*receiver+1];
  end

  // synchronize the read pointer and the read half's answer
  qec_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_sync)
  );

  qec_sync u_discard_done_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (discard_done),
    .q     (discard_done_sync)
  );

  // Ask the read half once per reset to discard every word written so far. The request rises at the
  // first edge in reset, one edge after the last possible write, so the read half always has the final
  // write pointer when it sees the request. It falls once the answer has come and the reset has ended,
  // and the next request waits until the answer has fallen again.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      discard_request_q <= 1'b0;
    else if (discard_request_q)
      discard_request_q <= ~(discard_done_sync & rst_n);
    else
      discard_request_q <= ~discarded_q & ~discard_done_sync;
  end

  // The write half is ready from the edge that closes the request. The read half discards nothing while
  // its answer stands, so words written before the answer falls are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      discarded_q <= 1'b0;
    else if (discard_request_q & discard_done_sync)
      discarded_q <= 1'b1;
  end

  assign write_ready     = discarded_q;
  assign discard_request = discard_request_q;

  // Take samples only once a low adc_valid has been seen since the write half started. After a reset
  // in the middle of a chirp the sample count could otherwise start inside it, and with clk_adc stopped
  // through every gap it would never be realigned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aligned_q <= 1'b0;
    else if (write_ready & ~adc_valid)
      aligned_q <= 1'b1;
  end

  // Decode the synchronized read code. The FIFO is full when the write pointer leads by one lap of
  // 20 steps, which the 6-bit difference shows as 20 or 44.
  assign read_binary      = fifo_pointer(read_pointer_sync);
  assign pointer_distance = write_binary_q - read_binary;

  assign take  = adc_valid & write_ready & aligned_q;
  assign first = (sample_count_q == 8'd0);
  assign full  = (pointer_distance == 6'(FIFO_DEPTH)) | (pointer_distance == 6'(64 - FIFO_DEPTH));
  assign lose  = take & full & (first | ~dropping_q);
  assign write = take & ~full & (first | ~dropping_q);

  // track the chirp position and overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= '0;
      valid_last_q   <= 1'b0;
      dropping_q     <= 1'b0;
    end else begin
      valid_last_q <= adc_valid;
      if (!take)
        sample_count_q <= '0;
      else
        sample_count_q <= sample_count_q + 8'd1;
      if (take & (first | full))
        dropping_q <= full;
    end
  end

  // count lost chirps and accepted samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_chirps_q  <= '0;
      samples_accepted_q <= '0;
    end else begin
      if (lose & (overflow_chirps_q != 16'hFFFF))
        overflow_chirps_q <= overflow_chirps_q + 16'd1;
      if (write)
        samples_accepted_q <= samples_accepted_q + 16'd1;
    end
  end

  // Write the slot at the write pointer at every edge while the FIFO is not full, taken sample or not,
  // so that adc_valid and the take logic never reach the storage gates. The read half cannot see that
  // slot until the pointer moves, and the pointer moves only for a taken sample that is not dropped.
  // The slot enables carry the full test, whose Gray decode and subtraction put about 15 cells ahead
  // of each gate. The 40 ns clk_adc period leaves about 30 ns of that path to spare.
  always_comb
    for (int slot = 0; slot < FIFO_DEPTH; slot++)
      slot_write[slot] = !full && fifo_slot(write_binary_q) == 5'(slot);

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo_slot
    logic word_clock;

    qec_clock_gate u_fifo_words_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock)
      fifo_words[slot] <= fifo_word;
  end

  // Only rst_n clears the pointer, so a soft reset never moves it and the read half never sees a jump.
  assign write_binary_next = fifo_step(write_binary_q);

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (write) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= fifo_code(write_binary_next);
    end
  end

  assign write_pointer_gray = write_gray_q;

  // acknowledge a stop between chirps
  qec_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_request),
    .q     (stop_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stop_ack_q <= 1'b0;
    else
      stop_ack_q <= stop_sync & ((sample_count_q == 8'd0) | ~valid_last_q);
  end

  assign stop_ack = stop_ack_q;

  // answer fetch reads
  always_comb begin
    fetch_value = 32'hDEAD_0000 | {20'h00000, fetch_address};
    if (fetch_address == 12'h000)
      fetch_value = {16'h0000, overflow_chirps_q};
    else if (fetch_address == 12'h001)
      fetch_value = {16'h0000, samples_accepted_q};
    else if (fetch_address == 12'h002)
      fetch_value = {24'h000000, config_value.dc_shift, config_value.dc_enable, 3'b000};
    else if (fetch_address[11:3] == 9'h002)
      fetch_value = 32'(signed'(dc_levels[fetch_address[2:0]]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_done_q <= 1'b0;
      fetch_data_q <= '0;
    end else begin
      fetch_done_q <= fetch_request;
      if (fetch_request)
        fetch_data_q <= fetch_value;
    end
  end

  assign fetch_done = fetch_done_q;
  assign fetch_data = fetch_data_q;

endmodule
