// Coefficient prefetch, trim accumulators and trim outputs

module qec_ramp
  import qec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         por_n,
  input  logic                         ramp_profile_strobe,
  input  logic [2:0]                   ramp_profile,
  input  logic                         ramp_chirp_start,
  input  ramp_config_t                 config_value,
  input  commit_t                      commit_value,
  input  logic                         commit_update,
  output chirp_event_t                 event_value,
  output logic                         table_en,
  output logic [7:0]                   table_addr,
  input  logic [31:0]                  table_rdata,
  output logic [RECEIVERS-1:0][9:0]    trim,
  input  logic                         stop_request,
  output logic                         stop_ack,
  input  logic                         fetch_request,
  input  logic [11:0]                  fetch_address,
  output logic                         fetch_done,
  output logic [31:0]                  fetch_data,
  input  logic                         scan_en
);

  localparam int TABLE_LATENCY = 3;

  logic                          strobe_q;
  logic [2:0]                    profile_q;
  logic                          chirp_start_q;
  commit_t                       committed_q;
  logic                          window_open_q;
  logic [2:0]                    chirp_profile_q;
  logic                          chirp_bank_q;
  logic                          chirp_valid_q;
  logic                          issue_active_q;
  logic [1:0]                    issue_receiver_q;
  logic [1:0]                    issue_word_q;
  logic [TABLE_LATENCY-1:0]      return_valid_q;
  logic [TABLE_LATENCY-1:0][1:0] return_receiver_q;
  logic [TABLE_LATENCY-1:0][1:0] return_word_q;
  logic                          prefetch_done_q;
  logic                          applied;
  logic [11:0]                   ramp_length;
  logic [11:0]                   run_count_q;
  logic                          running;
  logic [1:0]                    tail_q;
  logic [3:0]                    sequence_q;
  logic [2:0]                    event_profile_q;
  logic                          event_bank_q;
  logic                          event_applied_q;
  logic [15:0]                   chirps_started_q;
  logic [15:0]                   chirps_unapplied_q;
  logic [15:0]                   prefetches_late_q;
  logic                          stop_request_sync;
  logic                          stop_ack_q;
  logic                          fetch_done_q;
  logic [31:0]                   fetch_data_q;
  logic [PROFILES-1:0]           commit_blocked;
  logic                          last_return;
  logic [RECEIVERS-1:0][2:0]     shadow_write;
  logic [31:0]                   fetch_value;
  logic                          fetch_data_clock;

  // sample the west pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      profile_q <= '0;
      chirp_start_q <= 1'b0;
    end else begin
      strobe_q <= ramp_profile_strobe;
      profile_q <= ramp_profile;
      chirp_start_q <= ramp_chirp_start;
    end
  end

  // hold each profile's commit inside its window
  always_comb begin
    for (int profile = 0; profile < PROFILES; profile++) begin
      commit_blocked[profile] = (strobe_q && profile_q == 3'(profile)) ||
                                (window_open_q && chirp_profile_q == 3'(profile));
    end
  end

  // The committed banks and valid bits outlive a soft reset, as the crossing that feeds them does, so the
  // first strobe after the reset loads the newest set and every event reports what the ramp may load.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      committed_q <= '0;
    end else begin
      for (int profile = 0; profile < PROFILES; profile++) begin
        if (!commit_blocked[profile]) begin
          committed_q.valid[profile] <= commit_value.valid[profile];
          committed_q.bank[profile] <= commit_value.bank[profile];
        end
      end
    end
  end

  // latch the announced profile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open_q <= 1'b0;
      chirp_profile_q <= '0;
      chirp_bank_q <= 1'b0;
      chirp_valid_q <= 1'b0;
    end else if (strobe_q) begin
      window_open_q <= 1'b1;
      chirp_profile_q <= profile_q;
      chirp_bank_q <= committed_q.bank[profile_q];
      chirp_valid_q <= committed_q.valid[profile_q];
    end else if (chirp_start_q) begin
      window_open_q <= 1'b0;
    end
  end

  // issue the twelve table reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active_q <= 1'b0;
      issue_receiver_q <= '0;
      issue_word_q <= '0;
    end else if (strobe_q) begin
      issue_active_q <= committed_q.valid[profile_q];
      issue_receiver_q <= '0;
      issue_word_q <= '0;
    end else if (issue_active_q) begin
      if (issue_word_q == 2'd2) begin
        issue_word_q <= '0;
        issue_receiver_q <= issue_receiver_q + 2'd1;
        if (issue_receiver_q == 2'(RECEIVERS - 1)) begin
          issue_active_q <= 1'b0;
        end
      end else begin
        issue_word_q <= issue_word_q + 2'd1;
      end
    end
  end

  assign table_en = issue_active_q && !strobe_q;
  assign table_addr = {chirp_bank_q, chirp_profile_q, issue_receiver_q, issue_word_q};

  // follow each read to its data
  // A new strobe drops the reads in flight, so a restarted prefetch never mixes two profiles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_receiver_q <= '0;
      return_word_q <= '0;
    end else if (strobe_q) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[TABLE_LATENCY-2:0], table_en};
      return_receiver_q <= {return_receiver_q[TABLE_LATENCY-2:0], issue_receiver_q};
      return_word_q <= {return_word_q[TABLE_LATENCY-2:0], issue_word_q};
    end
  end

  always_comb begin
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      for (int word = 0; word < 3; word++) begin
        shadow_write[receiver][word] = return_valid_q[TABLE_LATENCY-1] && !strobe_q &&
                                       return_receiver_q[TABLE_LATENCY-1] == 2'(receiver) &&
                                       return_word_q[TABLE_LATENCY-1] == 2'(word);
      end
    end
  end

  assign last_return = shadow_write[RECEIVERS-1][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_done_q <= 1'b0;
    end else if (strobe_q) begin
      prefetch_done_q <= 1'b0;
    end else if (last_return) begin
      prefetch_done_q <= 1'b1;
    end
  end

  // decide at the chirp-start edge
  // A chirp start with no strobe since the last one runs neutral, so old shadows are never reused.
  assign applied = config_value.ramp_enable && window_open_q && chirp_valid_q && prefetch_done_q;

  // step for the profile's ramp length
  assign ramp_length = config_value.ramp_length[chirp_profile_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count_q <= '0;
    end else if (chirp_start_q) begin
      run_count_q <= ramp_length;
    end else if (running) begin
      run_count_q <= run_count_q - 12'd1;
    end
  end

  assign running = run_count_q != '0;

  // cover the two output stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else begin
      tail_q <= {tail_q[0], running || chirp_start_q};
    end
  end

  // place one channel per receiver
  for (genvar receiver = 0; receiver < RECEIVERS; receiver++) begin : g_channel
    qec_trim_channel u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .por_n        (por_n),
      .shadow_write (shadow_write[receiver]),
      .shadow_data  (table_rdata),
      .load         (chirp_start_q),
      .apply        (applied),
      .advance      (running),
      .trim         (trim[receiver]),
      .scan_en      (scan_en)
    );
  end

  // Chirp sequence numbers survive a clk_ramp soft reset, so the first chirp after it never repeats the
  // number that clk_dsp saw last and is never taken for an old event.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      sequence_q <= '0;
    else if (chirp_start_q)
      sequence_q <= (sequence_q == 4'd15) ? 4'd1 : sequence_q + 4'd1;
  end

  // report the chirp start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_profile_q <= '0;
      event_bank_q <= 1'b0;
      event_applied_q <= 1'b0;
    end else if (chirp_start_q) begin
      event_profile_q <= chirp_profile_q;
      event_bank_q <= chirp_bank_q;
      event_applied_q <= applied;
    end
  end

  assign event_value.sequence_number = sequence_q;
  assign event_value.profile = event_profile_q;
  assign event_value.bank = event_bank_q;
  assign event_value.applied = event_applied_q;
  assign event_value.state = committed_q;

  // count chirps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirps_started_q <= '0;
      chirps_unapplied_q <= '0;
      prefetches_late_q <= '0;
    end else if (chirp_start_q) begin
      if (chirps_started_q != 16'hFFFF) begin
        chirps_started_q <= chirps_started_q + 16'd1;
      end
      if (!applied && chirps_unapplied_q != 16'hFFFF) begin
        chirps_unapplied_q <= chirps_unapplied_q + 16'd1;
      end
      if (window_open_q && chirp_valid_q && !prefetch_done_q && prefetches_late_q != 16'hFFFF) begin
        prefetches_late_q <= prefetches_late_q + 16'd1;
      end
    end
  end

  // synchronize the stop request
  qec_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_request),
    .q     (stop_request_sync)
  );

  // The acknowledge is registered because clk_ring synchronizes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_ack_q <= 1'b0;
    end else begin
      stop_ack_q <= stop_request_sync && !chirp_start_q && !running && tail_q == '0 &&
                    !strobe_q && !issue_active_q && return_valid_q == '0;
    end
  end

  assign stop_ack = stop_ack_q;

  // answer fetch reads
  always_comb begin
    case (fetch_address)
      12'h000: fetch_value = {22'd0, trim[0]};
      12'h001: fetch_value = {22'd0, trim[1]};
      12'h002: fetch_value = {22'd0, trim[2]};
      12'h003: fetch_value = {22'd0, trim[3]};
      12'h004: fetch_value = {16'd0, committed_q.bank, committed_q.valid};
      12'h005: fetch_value = {16'd0, chirps_started_q};
      12'h006: fetch_value = {16'd0, chirps_unapplied_q};
      12'h007: fetch_value = {16'd0, prefetches_late_q};
      12'h008: fetch_value = {29'd0, config_value.ramp_enable, 2'd0};
      12'h010: fetch_value = {20'd0, config_value.ramp_length[0]};
      12'h011: fetch_value = {20'd0, config_value.ramp_length[1]};
      12'h012: fetch_value = {20'd0, config_value.ramp_length[2]};
      12'h013: fetch_value = {20'd0, config_value.ramp_length[3]};
      12'h014: fetch_value = {20'd0, config_value.ramp_length[4]};
      12'h015: fetch_value = {20'd0, config_value.ramp_length[5]};
      12'h016: fetch_value = {20'd0, config_value.ramp_length[6]};
      12'h017: fetch_value = {20'd0, config_value.ramp_length[7]};
      default: fetch_value = {16'hDEAD, 4'd0, fetch_address};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_done_q <= 1'b0;
    end else begin
      fetch_done_q <= fetch_request;
    end
  end

  // open through the power-on reset too, as the trim channels' shadow gates are
  qec_clock_gate u_fetch_data_gate (
    .clk         (clk),
    .enable      (fetch_request | ~por_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_data_clock)
  );

  always_ff @(posedge fetch_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data_q <= '0;
    end else begin
      fetch_data_q <= fetch_value;
    end
  end

  assign fetch_done = fetch_done_q;
  assign fetch_data = fetch_data_q;

endmodule
