// FIFO read side, frame-buffer writer and binning feed

module qec_framer
  import qec_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       clk_free,
  input  logic                                       rst_n,
  input  logic                                       rst_aon_n,
  input  logic [5:0]                                 write_pointer_gray,
  input  logic                                       discard_request,
  input  logic [FIFO_DEPTH-1:0][FIFO_WORD_BITS-1:0]  fifo_words,
  output logic [5:0]                                 read_pointer_gray,
  output logic                                       discard_done,
  output logic                                       fifo_pending,
  output logic                                       discard_pending,
  input  chirp_event_t                               event_value,
  input  logic                                       event_update,
  input  logic                                       event_pending,
  input  logic                                       measure_enable,
  input  logic                                       sums_hold,
  output logic                                       fb_write_enable,
  output logic [8:0]                                 fb_write_address,
  output logic [RECEIVERS-1:0][31:0]                 fb_write_data,
  output logic [RECEIVERS-1:0]                       fb_read_enable,
  output logic [8:0]                                 fb_read_address,
  input  logic [RECEIVERS-1:0][31:0]                 fb_read_data,
  input  logic                                       fft_phase_zero,
  output logic                                       bin_start,
  output logic                                       bin_cut,
  output logic                                       fft_valid,
  output logic signed [11:0]                         fft_re,
  output logic signed [11:0]                         fft_im,
  output logic [TAG_WIDTH-1:0]                       fft_tag,
  output logic                                       busy,
  output logic [15:0]                                chirps_binned,
  output logic [15:0]                                chirps_dropped,
  output logic [15:0]                                chirp_cycles
);

  localparam int POINT_BITS = $clog2(FFT_POINTS);
  localparam int FEED_LATENCY = 5;
  localparam int FEED_STAGES = FEED_LATENCY - 1;
  localparam logic [POINT_BITS-1:0] START_PHASE = POINT_BITS'(FFT_POINTS - FEED_LATENCY);
  localparam logic [9:0] LAST_ISSUE = 10'(RECEIVERS * CHIRP_SAMPLES - 1);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_FULL,
    HALF_BINNING
  } half_state_t;

  typedef struct packed {
    logic       cut;
    logic       applied;
    logic       bank;
    logic [2:0] profile;
  } chirp_meta_t;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            receiver;
    logic [TAG_WIDTH-1:0]  tag;
  } feed_stage_t;

  // FIFO read side
  logic [5:0]                 write_pointer_sync;
  logic                       discard_request_sync;
  logic                       discard_done_q;
  logic                       discarding;
  logic [5:0]                 read_binary_q;
  logic [5:0]                 read_binary_next;
  logic [5:0]                 read_gray_q;
  logic                       words_waiting;
  logic                       accept_q;
  logic                       pop;
  logic                       advance;
  logic [FIFO_DEPTH-1:0]      read_slot_q;
  logic [FIFO_WORD_BITS-1:0]  read_word;
  logic [FIFO_WORD_BITS-1:0]  word_q;
  logic                       word_valid_q;
  logic                       word_wait_q;

  // chirp writer
  logic                       word_first;
  logic                       start_chirp;
  logic                       continue_chirp;
  logic                       cut_short;
  logic                       event_new;
  logic                       event_cancel;
  logic                       event_available;
  logic                       start_wait;
  logic                       start_ready;
  logic                       awaiting_q;
  logic                       settle;
  logic                       pair_now;
  logic                       pair_late;
  logic                       drop_late;
  chirp_meta_t                event_now;
  chirp_meta_t                event_q;
  logic                       fresh_q;
  logic [3:0]                 last_sequence_q;
  logic                       last_cut_q;
  logic                       paired_q;
  logic                       paired_half_q;
  logic                       paired_binning;
  logic                       cancel_half;
  logic [1:0]                 half_free;
  logic                       take_half;
  logic                       accept_chirp;
  logic                       drop_new;
  logic                       last_sample;
  logic                       writing_q;
  logic                       write_half_q;
  logic [7:0]                 write_index_q;
  half_state_t [1:0]          half_state_q;
  chirp_meta_t [1:0]          half_meta_q;
  logic                       older_q;
  logic [1:0]                 drop_count;
  logic [15:0]                dropped_q;

  // binning feed
  logic [POINT_BITS-1:0]      phase_now;
  logic [POINT_BITS-1:0]      phase_q;
  logic                       phase_known_q;
  logic [1:0]                 full_mask;
  logic                       bin_select;
  logic                       bin_active_q;
  logic                       bin_half_q;
  logic [9:0]                 bin_count_q;
  logic                       issue;
  logic [9:0]                 issue_count;
  logic                       span_first;
  logic                       span_last;
  logic                       span_active_q;
  logic [15:0]                span_q;
  logic [15:0]                chirp_cycles_q;
  logic                       issue_half;
  logic                       issue_last;
  logic [1:0]                 issue_receiver;
  logic [SEGMENT_BITS-1:0]    issue_segment;
  chirp_meta_t                issue_meta;
  feed_stage_t                issue_stage;
  feed_stage_t [FEED_STAGES-1:0] feed_q;
  logic                       feed_busy;
  logic [31:0]                feed_word;
  logic [15:0]                binned_q;

  // Both synchronizers run on the free clock and the power-on reset, so that either can wake the gated
  // clock and a clk_dsp soft reset leaves them alone.
  qec_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk   (clk_free),
    .rst_n (rst_aon_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_sync)
  );

  qec_sync u_discard_request_sync (
    .clk   (clk_free),
    .rst_n (rst_aon_n),
    .d     (discard_request),
    .q     (discard_request_sync)
  );

  assign words_waiting   = (write_pointer_sync != read_gray_q);
  assign discarding      = discard_request_sync & ~discard_done_q;
  assign advance         = pop | (discarding & words_waiting);
  assign fifo_pending    = words_waiting;
  assign discard_pending = discard_request_sync ^ discard_done_q;

  // On a discard request the read pointer steps over every word up to the write pointer, one Gray step
  // per cycle, and the answer rises in the cycle after the last step. Only rst_n clears the pointer and
  // the answer, so a clk_dsp soft reset neither moves the pointer nor stops a discard.
  // The read slot is also held one-hot, turning with the pointer, so the word select needs no decode.
  // Its 20 steps wrap at the same step as the pointer's slot, which is the pointer modulo 20.
  assign read_binary_next = fifo_step(read_binary_q);

  always_ff @(posedge clk or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      read_binary_q  <= '0;
      read_gray_q    <= '0;
      read_slot_q    <= FIFO_DEPTH'(1);
      discard_done_q <= 1'b0;
    end else begin
      if (advance) begin
        read_binary_q <= read_binary_next;
        read_gray_q   <= fifo_code(read_binary_next);
        read_slot_q   <= {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]};
      end
      discard_done_q <= discard_request_sync & (discard_done_q | ~words_waiting);
    end
  end

  assign read_pointer_gray = read_gray_q;
  assign discard_done      = discard_done_q;

  // Pop at most one word per cycle, none while in reset. Note whether the chirp-start crossing was
  // moving at the pop, since a chirp start takes more cycles to cross than a sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q     <= 1'b0;
      word_valid_q <= 1'b0;
      word_wait_q  <= 1'b0;
    end else begin
      accept_q     <= 1'b1;
      word_valid_q <= pop;
      word_wait_q  <= pop & event_pending;
    end
  end

  assign pop = words_waiting & ~discarding & accept_q;

  // Select the slot with an AND-OR over the 20 words, in the cycle of the pop. Never read the word a
  // cycle ahead: between chirps the read slot is also the write slot, which clk_adc rewrites at every edge.
  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++)
      read_word = read_word | (fifo_words[slot] & {FIFO_WORD_BITS{read_slot_q[slot]}});
  end

  always_ff @(posedge clk) begin
    if (pop)
      word_q <= read_word;
  end

  // classify the word, writing nothing after a reset before the next first sample
  assign word_first     = word_q[FIFO_WORD_BITS-1];
  assign start_chirp    = word_valid_q & word_first;
  assign continue_chirp = word_valid_q & ~word_first & writing_q;
  assign cut_short      = start_chirp & writing_q;
  assign last_sample    = continue_chirp & (write_index_q == 8'hFF);

  // The crossing may deliver the same word again, so only a sequence number that is not 0 and differs
  // from the last one seen marks a new chirp start. A word that names the recorded chirp start as the
  // last one cut reports that a clk_ramp reset sent that chirp's codes to 512, also when the word
  // already carries a newer chirp start.
  assign event_new       = event_update & (event_value.sequence_number != 4'd0)
                         & (event_value.sequence_number != last_sequence_q);
  assign event_cancel    = event_update & (last_sequence_q != 4'd0)
                         & (event_value.cut_sequence == last_sequence_q) & ~last_cut_q;
  assign event_available = event_new | fresh_q;

  // A first sample popped while the crossing moved is written at once and paired in the first cycle
  // in which the crossing is still, with the newest chirp start by then. The FIFO keeps emptying, so
  // the wait costs no room. A chirp with no chirp start by then is dropped.
  assign start_wait  = start_chirp & word_wait_q & event_pending;
  assign start_ready = start_chirp & ~start_wait;
  assign settle      = awaiting_q & ~event_pending & ~start_chirp;
  assign pair_now    = accept_chirp & ~start_wait;
  assign pair_late   = settle & writing_q & event_available;
  assign drop_late   = settle & writing_q & ~event_available;

  always_comb begin
    event_now = event_q;
    event_now.cut = event_q.cut | event_cancel;
    if (event_new)
      event_now = {event_value.cut_sequence == event_value.sequence_number, event_value.applied,
                   event_value.bank, event_value.profile};
  end

  // Keep the latest chirp start for the next first sample. The record outlives a clk_dsp soft reset, as
  // the crossing's copy does, so a chirp start is paired once and a reset never loses one.
  always_ff @(posedge clk or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      event_q         <= '0;
      fresh_q         <= 1'b0;
      last_sequence_q <= '0;
      last_cut_q      <= 1'b0;
    end else begin
      if (event_new) begin
        last_sequence_q <= event_value.sequence_number;
        last_cut_q      <= (event_value.cut_sequence == event_value.sequence_number);
      end else if (event_cancel) begin
        last_cut_q      <= 1'b1;
      end
      event_q <= event_now;
      if (start_ready | settle)
        fresh_q <= 1'b0;
      else if (event_new)
        fresh_q <= 1'b1;
    end
  end

  // wait for the crossing to be still
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      awaiting_q <= 1'b0;
    else if (start_chirp)
      awaiting_q <= start_wait;
    else if (~event_pending)
      awaiting_q <= 1'b0;
  end

  // Follow the half that holds the latest chirp start's samples until its binning begins, so that a cut
  // reported later still reaches them.
  assign paired_binning = bin_start & (bin_select == paired_half_q);
  assign cancel_half    = event_cancel & paired_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_q      <= 1'b0;
      paired_half_q <= 1'b0;
    end else if (pair_now) begin
      paired_q      <= 1'b1;
      paired_half_q <= take_half;
    end else if (pair_late) begin
      paired_q      <= 1'b1;
      paired_half_q <= write_half_q;
    end else if (event_new | paired_binning | (cut_short & (write_half_q == paired_half_q))) begin
      paired_q      <= 1'b0;
    end
  end

  // choose a half for a new chirp
  for (genvar half = 0; half < 2; half++) begin : g_half_free
    assign half_free[half] = (half_state_q[half] == HALF_FREE) | (cut_short & (write_half_q == 1'(half)));
  end

  assign take_half    = ~half_free[0];
  assign accept_chirp = start_chirp & measure_enable & (event_available | start_wait) & (|half_free);
  assign drop_new     = start_chirp & measure_enable & ~((event_available | start_wait) & (|half_free));
  assign drop_count   = {1'b0, cut_short} + {1'b0, drop_new} + {1'b0, drop_late};

  // track the chirp being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_q     <= 1'b0;
      write_half_q  <= 1'b0;
      write_index_q <= '0;
    end else if (accept_chirp) begin
      writing_q     <= 1'b1;
      write_half_q  <= take_half;
      write_index_q <= 8'd1;
    end else if (start_chirp | last_sample | drop_late) begin
      writing_q <= 1'b0;
    end else if (continue_chirp) begin
      write_index_q <= write_index_q + 8'd1;
    end
  end

  // write all four frame buffers at one address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fb_write_enable <= 1'b0;
    else
      fb_write_enable <= accept_chirp | continue_chirp;
  end

  always_ff @(posedge clk) begin
    if (accept_chirp)
      fb_write_address <= {take_half, 8'd0};
    else
      fb_write_address <= {write_half_q, write_index_q};
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      fb_write_data[receiver] <= {{4{word_q[24*receiver+23]}}, word_q[24*receiver+23 -: 12],
                                  {4{word_q[24*receiver+11]}}, word_q[24*receiver+11 -: 12]};
    end
  end

  // Update the half states. The writer and the feed never change the same half in one cycle.
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state_q[half] <= HALF_FREE;
        half_meta_q[half]  <= '0;
      end else if (accept_chirp & (take_half == 1'(half))) begin
        half_state_q[half] <= HALF_FILLING;
        half_meta_q[half]  <= event_now;
      end else if (pair_late & (write_half_q == 1'(half))) begin
        half_meta_q[half]  <= event_now;
      end else if (drop_late & (write_half_q == 1'(half))) begin
        half_state_q[half] <= HALF_FREE;
      end else if (cancel_half & (paired_half_q == 1'(half))) begin
        half_meta_q[half].cut <= 1'b1;
        if (cut_short & (write_half_q == 1'(half)))
          half_state_q[half] <= HALF_FREE;
        else if (last_sample & (write_half_q == 1'(half)))
          half_state_q[half] <= HALF_FULL;
        else if (bin_start & (bin_select == 1'(half)))
          half_state_q[half] <= HALF_BINNING;
      end else if (cut_short & (write_half_q == 1'(half))) begin
        half_state_q[half] <= HALF_FREE;
      end else if (last_sample & (write_half_q == 1'(half))) begin
        half_state_q[half] <= HALF_FULL;
      end else if (bin_start & (bin_select == 1'(half))) begin
        half_state_q[half] <= HALF_BINNING;
      end else if (issue_last & (issue_half == 1'(half))) begin
        half_state_q[half] <= HALF_FREE;
      end
    end
  end

  // remember which full half arrived first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      older_q <= 1'b0;
    else if (last_sample & (half_state_q[~write_half_q] != HALF_FULL))
      older_q <= write_half_q;
  end

  // count dropped chirps, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropped_q <= '0;
    else if (drop_count != 2'd0)
      dropped_q <= (dropped_q > 16'hFFFF - 16'(drop_count)) ? 16'hFFFF : dropped_q + 16'(drop_count);
  end

  assign chirps_dropped = dropped_q;

  // Track the FFT's free-running phase so the first sample of a chirp lands where phase_zero is 1.
  assign phase_now = fft_phase_zero ? '0 : phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= '0;
      phase_known_q <= 1'b0;
    end else begin
      phase_q <= phase_now + 1'b1;
      if (fft_phase_zero)
        phase_known_q <= 1'b1;
    end
  end

  // start binning the older full half
  assign full_mask  = {half_state_q[1] == HALF_FULL, half_state_q[0] == HALF_FULL};
  assign bin_select = (&full_mask) ? older_q : full_mask[1];
  assign bin_start  = ~bin_active_q & (|full_mask) & ~sums_hold & phase_known_q & (phase_now == START_PHASE);
  assign bin_cut    = half_meta_q[bin_select].cut | (cancel_half & (paired_half_q == bin_select));

  // read one sample per cycle for 1,024 cycles, receivers 0 to 3
  assign issue          = bin_start | bin_active_q;
  assign issue_count    = bin_start ? 10'd0 : bin_count_q;
  assign issue_half     = bin_start ? bin_select : bin_half_q;
  assign issue_last     = issue & (issue_count == LAST_ISSUE);
  assign issue_receiver = issue_count[9:8];
  assign issue_segment  = issue_count[7:POINT_BITS];
  assign issue_meta     = half_meta_q[issue_half];

  assign issue_stage.valid    = issue;
  assign issue_stage.receiver = issue_receiver;
  assign issue_stage.tag      = {issue_meta.applied, issue_meta.bank, issue_meta.profile, issue_receiver,
                                 issue_segment, (issue_receiver == 2'd3) & (&issue_segment)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_active_q   <= 1'b0;
      bin_half_q     <= 1'b0;
      bin_count_q    <= '0;
      fb_read_enable <= '0;
    end else begin
      if (issue) begin
        bin_active_q <= ~issue_last;
        bin_half_q   <= issue_half;
        bin_count_q  <= issue_count + 10'd1;
      end
      fb_read_enable <= issue ? RECEIVERS'(1) << issue_receiver : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      fb_read_address <= {issue_half, issue_count[7:0]};
  end

  // count binned chirps, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      binned_q <= '0;
    else if (issue_last & (binned_q != 16'hFFFF))
      binned_q <= binned_q + 16'd1;
  end

  assign chirps_binned = binned_q;

  // follow each read to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_q <= '0;
    end else begin
      feed_q[0] <= issue_stage;
      for (int stage = 1; stage < FEED_STAGES; stage++)
        feed_q[stage] <= feed_q[stage-1];
    end
  end

  // present the sample to the FFT
  assign feed_word = fb_read_data[feed_q[FEED_STAGES-1].receiver];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_re    <= '0;
      fft_im    <= '0;
      fft_tag   <= '0;
    end else begin
      fft_valid <= feed_q[FEED_STAGES-1].valid;
      if (feed_q[FEED_STAGES-1].valid) begin
        fft_re  <= feed_word[27:16];
        fft_im  <= feed_word[11:0];
        fft_tag <= feed_q[FEED_STAGES-1].tag;
      end
    end
  end

  // length of the last binned chirp at the FFT input, first to last sample
  assign span_first = fft_valid & fft_phase_zero & (fft_tag[SEGMENT_BITS+2:1] == '0);
  assign span_last  = fft_valid & fft_tag[0] & (phase_now == POINT_BITS'(FFT_POINTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_active_q  <= 1'b0;
      span_q         <= '0;
      chirp_cycles_q <= '0;
    end else begin
      if (span_first) begin
        span_active_q <= 1'b1;
        span_q        <= 16'd2;
      end else if (span_active_q & (span_q != 16'hFFFF)) begin
        span_q <= span_q + 16'd1;
      end
      if (span_last & span_active_q) begin
        span_active_q  <= 1'b0;
        chirp_cycles_q <= span_q;
      end
    end
  end

  assign chirp_cycles = chirp_cycles_q;

  // report activity to the wake logic
  always_comb begin
    feed_busy = fft_valid;
    for (int stage = 0; stage < FEED_STAGES; stage++)
      feed_busy = feed_busy | feed_q[stage].valid;
  end

  // A half that is filling waits for clk_adc, not for this clock, so it keeps no stop waiting.
  assign busy = (half_state_q[0] == HALF_FULL) | (half_state_q[1] == HALF_FULL)
              | (half_state_q[0] == HALF_BINNING) | (half_state_q[1] == HALF_BINNING)
              | bin_active_q | feed_busy | word_valid_q | fb_write_enable | words_waiting | awaiting_q;

  // the one-hot read slot matches the pointer's slot
  assert property (@(posedge clk) disable iff (!rst_aon_n)
    read_slot_q == (FIFO_DEPTH'(1) << fifo_slot(read_binary_q)))
    else $error("read slot %b does not match read pointer %0d", read_slot_q, read_binary_q);

endmodule
