// Coefficient prefetch, trim accumulators and trim outputs

module qec_ramp
  import qec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         domain_running,
  input  logic                         por_n,
  input  logic                         ramp_profile_strobe,
  input  logic [2:0]                   ramp_profile,
  input  logic                         ramp_chirp_start,
  input  ramp_config_t                 config_value,
  input  commit_t                      commit_value,
  input  logic                         commit_update,
  output logic                         event_write,
  output chirp_event_t                 event_word,
  input  chirp_event_t [7:0]           event_slots,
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
  commit_t                       committed_next;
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
  logic                          window_next;
  logic [2:0]                    chirp_profile_next;
  logic                          chirp_bank_next;
  logic                          chirp_valid_next;
  logic                          prefetch_done_next;
  logic                          applied_next;
  logic                          applied_q;
  logic                          window_chained_q;
  logic                          chirp_start_now;
  logic [15:0]                   sequence_used;
  logic [3:0]                    sequence_candidate;
  logic                          sequence_found;
  logic [3:0]                    sequence_next;
  logic [3:0]                    cut_sequence_next;
  logic [11:0]                   ramp_length;
  logic [11:0]                   run_count_q;
  logic                          running;
  logic [1:0]                    tail_q;
  logic [3:0]                    sequence_q;
  logic [2:0]                    event_profile_q;
  logic                          event_bank_q;
  logic                          event_applied_q;
  logic [3:0]                    cut_sequence_q;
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

  // Hold each profile's commit inside its window. The second edge after a chirp-start edge takes a held
  // commit even when a strobe of the same profile came on either of the two edges before it, since that
  // strobe latches the set before the commit, and so every commit is taken within two chirps.
  always_comb begin
    for (int profile = 0; profile < PROFILES; profile++) begin
      commit_blocked[profile] = !window_chained_q &&
                                ((strobe_q && profile_q == 3'(profile)) ||
                                 (window_open_q && chirp_profile_q == 3'(profile)));
      committed_next.valid[profile] = commit_blocked[profile] ? committed_q.valid[profile] :
                                                                commit_value.valid[profile];
      committed_next.bank[profile]  = commit_blocked[profile] ? committed_q.bank[profile] :
                                                                commit_value.bank[profile];
    end
  end

  // The committed banks and valid bits outlive a soft reset, as the crossing that feeds them does, so the
  // first strobe after the reset loads the newest set and every event reports what the ramp may load.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      committed_q <= '0;
    else
      committed_q <= committed_next;
  end

  // latch the announced profile
  assign window_next        = strobe_q || (window_open_q && !chirp_start_q);
  assign chirp_profile_next = strobe_q ? profile_q : chirp_profile_q;
  assign chirp_bank_next    = strobe_q ? committed_q.bank[profile_q] : chirp_bank_q;
  assign chirp_valid_next   = strobe_q ? committed_q.valid[profile_q] : chirp_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open_q <= 1'b0;
      chirp_profile_q <= '0;
      chirp_bank_q <= 1'b0;
      chirp_valid_q <= 1'b0;
      window_chained_q <= 1'b0;
    end else begin
      window_open_q <= window_next;
      chirp_profile_q <= chirp_profile_next;
      chirp_bank_q <= chirp_bank_next;
      chirp_valid_q <= chirp_valid_next;
      window_chained_q <= chirp_start_q;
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

  assign prefetch_done_next = !strobe_q && (last_return || prefetch_done_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_done_q <= 1'b0;
    end else begin
      prefetch_done_q <= prefetch_done_next;
    end
  end

  // Decide at the chirp-start edge, from the state that the edge leaves, so that the event can leave
  // at that edge. A chirp start with no strobe since the last one runs neutral, so old shadows are
  // never reused.
  assign applied_next = config_value.ramp_enable && window_next && chirp_valid_next && prefetch_done_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_q <= 1'b0;
    end else begin
      applied_q <= applied_next;
    end
  end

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
      .apply        (applied_q),
      .advance      (running),
      .trim         (trim[receiver]),
      .scan_en      (scan_en)
    );
  end

  // The chirp start is written into the crossing at its own edge, straight from the pin, so that a
  // clk_ramp stop right after that edge can't hold it back. The domain reset asserts and releases right
  // after an edge, so its level before the bypass tells whether this edge is out of reset, as the pin
  // registers see it.
  assign chirp_start_now = ramp_chirp_start && domain_running;

  // Number the chirp start past every number that the crossing's slots hold, and past the last cut
  // one. The word that clk_dsp holds is always among them, so the newest event differs from it however
  // many chirp starts a stop skipped, and a new chirp start never looks cut.
  always_comb begin
    sequence_used = '0;
    for (int slot = 0; slot < 8; slot++) begin
      sequence_used[event_slots[slot].sequence_number] = 1'b1;
    end
    sequence_used[cut_sequence_q] = 1'b1;
    sequence_next = sequence_q;
    sequence_candidate = sequence_q;
    sequence_found = 1'b0;
    for (int step = 0; step < 15; step++) begin
      sequence_candidate = (sequence_candidate == 4'd15) ? 4'd1 : sequence_candidate + 4'd1;
      if (!sequence_found && !sequence_used[sequence_candidate]) begin
        sequence_next = sequence_candidate;
        sequence_found = 1'b1;
      end
    end
  end

  // The event outlives a clk_ramp soft reset, so the crossing never sends a cleared one. A reset after a
  // trimmed chirp start sends that chirp's codes to 512, and every later word names that chirp start as
  // the last one cut, so clk_dsp learns of the cut even when it only sees a word after the next chirp
  // start.
  assign cut_sequence_next = (!domain_running && event_applied_q) ? sequence_q : cut_sequence_q;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      sequence_q <= '0;
      event_profile_q <= '0;
      event_bank_q <= 1'b0;
      event_applied_q <= 1'b0;
    end else if (chirp_start_now) begin
      sequence_q <= sequence_next;
      event_profile_q <= chirp_profile_next;
      event_bank_q <= chirp_bank_next;
      event_applied_q <= applied_next;
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      cut_sequence_q <= '0;
    else
      cut_sequence_q <= cut_sequence_next;
  end

  // write the event and the committed state at each edge that changes them
  assign event_write = chirp_start_now || (cut_sequence_next != cut_sequence_q) ||
                       (committed_next != committed_q);

  always_comb begin
    if (chirp_start_now) begin
      event_word.sequence_number = sequence_next;
      event_word.profile = chirp_profile_next;
      event_word.bank = chirp_bank_next;
      event_word.applied = applied_next;
    end else begin
      event_word.sequence_number = sequence_q;
      event_word.profile = event_profile_q;
      event_word.bank = event_bank_q;
      event_word.applied = event_applied_q;
    end
    event_word.cut_sequence = cut_sequence_next;
    event_word.state = committed_next;
  end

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
      if (!applied_q && chirps_unapplied_q != 16'hFFFF) begin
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
