// Ingress, FIFO and framer testbench

// The framer's one-hot read-slot register. With SLOT_DECODE (release 1.1's framer) the bench checks
// the slot decoded from the read pointer in its place.
`define READ_SLOT_REGISTER u_framer.read_slot_q

module fifo_tb;

  import qec_pkg::*;

  localparam int SAMPLES = RECEIVERS * CHIRP_SAMPLES;
  localparam int WORDS = 20;
  localparam int STEPS = 2 * WORDS;
  localparam int CODE_OFFSET = 12;

  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned checks_passed = 0;
  int unsigned checks_failed = 0;

  // +rate=25 runs clk_dsp at 10 ns and clk_adc at 40 ns, otherwise 12.5 ns and 50 ns
  function automatic int rate_option();
    int value;
    if (!$value$plusargs("rate=%d", value))
      value = 20;
    return value;
  endfunction

  int  rate = rate_option();
  real dsp_period = (rate == 25) ? 10.0 : 12.5;
  real adc_period = 4.0 * dsp_period;

  // clocks; clk_dsp and clk_adc stop at any phase when asked
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ramp = 1'b0;
  logic clk_ring = 1'b0;
  real  adc_half = adc_period / 2.0;
  bit   dsp_stop = 1'b0;
  bit   adc_stop = 1'b0;

  initial forever begin
    if (dsp_stop)
      wait (!dsp_stop);
    #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial forever begin
    if (adc_stop)
      wait (!adc_stop);
    #(adc_half) clk_adc = ~clk_adc;
  end

  always #10 clk_ramp = ~clk_ramp;
  always #20 clk_ring = ~clk_ring;

  // clocks and resets as on the chip
  logic       rst_n = 1'b0;
  logic       soft_reset_dsp = 1'b0;
  logic       soft_reset_adc = 1'b0;
  logic       dsp_clock_enable;
  logic       clk_dsp_gated;
  logic       rst_dsp_aon_n;
  logic       rst_dsp_n;
  logic [3:0] rst_dsp_region_n;
  logic       rst_adc_n;
  logic       rst_adc_por_n;
  logic       rst_ramp_n;
  logic       rst_ramp_por_n;
  logic       rst_ring_n;

  qec_clock_reset u_clock_reset (
    .clk_dsp          (clk_dsp),
    .clk_adc          (clk_adc),
    .clk_ramp         (clk_ramp),
    .clk_ring         (clk_ring),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .soft_reset_dsp   (soft_reset_dsp),
    .soft_reset_adc   (soft_reset_adc),
    .soft_reset_ramp  (1'b0),
    .dsp_clock_enable (dsp_clock_enable),
    .clk_dsp_gated    (clk_dsp_gated),
    .rst_dsp_aon_n    (rst_dsp_aon_n),
    .rst_dsp_n        (rst_dsp_n),
    .rst_dsp_region_n (rst_dsp_region_n),
    .rst_adc_n        (rst_adc_n),
    .rst_adc_por_n    (rst_adc_por_n),
    .rst_ramp_n       (rst_ramp_n),
    .rst_ramp_por_n   (rst_ramp_por_n),
    .rst_ring_n       (rst_ring_n)
  );

  // ingress
  logic [RECEIVERS-1:0][11:0]                 adc_i = '0;
  logic [RECEIVERS-1:0][11:0]                 adc_q = '0;
  logic                                       adc_valid = 1'b0;
  adc_config_t                                adc_config = '0;
  logic [5:0]                                 write_pointer_gray;
  logic                                       discard_request;
  logic [5:0]                                 read_pointer_gray;
  logic                                       discard_done;
  logic [FIFO_DEPTH-1:0][FIFO_WORD_BITS-1:0]  fifo_words;
  logic                                       fetch_request = 1'b0;
  logic [11:0]                                fetch_address = '0;
  logic                                       fetch_done;
  logic [31:0]                                fetch_data;
  logic                                       adc_stop_ack;

  // Crossing wires: each change of a bit arrives after a delay of its own, up to the bounds that the
  // constraints set (10 ns on Gray pointer bits, one clk_dsp period on the discard levels), so the far
  // side can sample a pointer with some bits moved and others not.
  logic [5:0] write_pointer_far = '0;
  logic [5:0] read_pointer_far = '0;
  logic       discard_request_far = 1'b0;
  logic       discard_done_far = 1'b0;
  bit         skew_on = 1'b0;

  for (genvar position = 0; position < 6; position++) begin : g_pointer_wire
    always @(write_pointer_gray[position]) begin
      automatic logic value = write_pointer_gray[position];
      automatic real  delay = skew_on ? $urandom_range(10000, 0) / 1000.0 : 0.0;
      fork
        begin
          #(delay);
          write_pointer_far[position] = value;
        end
      join_none
    end

    always @(read_pointer_gray[position]) begin
      automatic logic value = read_pointer_gray[position];
      automatic real  delay = skew_on ? $urandom_range(10000, 0) / 1000.0 : 0.0;
      fork
        begin
          #(delay);
          read_pointer_far[position] = value;
        end
      join_none
    end
  end

  always @(discard_request) begin
    automatic logic value = discard_request;
    automatic real  delay = skew_on ? $urandom_range(int'(dsp_period * 1000.0), 0) / 1000.0 : 0.0;
    fork
      begin
        #(delay);
        discard_request_far = value;
      end
    join_none
  end

  always @(discard_done) begin
    automatic logic value = discard_done;
    automatic real  delay = skew_on ? $urandom_range(int'(dsp_period * 1000.0), 0) / 1000.0 : 0.0;
    fork
      begin
        #(delay);
        discard_done_far = value;
      end
    join_none
  end

  qec_ingress u_ingress (
    .clk                (clk_adc),
    .rst_n              (rst_adc_n),
    .por_n              (rst_adc_por_n),
    .scan_en            (1'b0),
    .adc_i              (adc_i),
    .adc_q              (adc_q),
    .adc_valid          (adc_valid),
    .config_value       (adc_config),
    .read_pointer_gray  (read_pointer_far),
    .discard_done       (discard_done_far),
    .write_pointer_gray (write_pointer_gray),
    .discard_request    (discard_request),
    .fifo_words         (fifo_words),
    .stop_request       (1'b0),
    .stop_ack           (adc_stop_ack),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .fetch_done         (fetch_done),
    .fetch_data         (fetch_data)
  );

  // framer and frame buffers
  logic                        fifo_pending;
  logic                        discard_pending;
  chirp_event_t                event_value = '0;
  logic                        event_update = 1'b0;
  logic                        event_pending;
  bit                          event_request = 1'b0;
  chirp_event_t                event_next = '0;
  logic                        measure_enable = 1'b1;
  logic                        sums_hold = 1'b0;
  logic                        fb_write_enable;
  logic [8:0]                  fb_write_address;
  logic [RECEIVERS-1:0][31:0]  fb_write_data;
  logic [RECEIVERS-1:0]        fb_read_enable;
  logic [8:0]                  fb_read_address;
  logic [RECEIVERS-1:0][31:0]  fb_read_data;
  logic                        fft_phase_zero;
  logic                        bin_start;
  logic                        bin_cut;
  logic                        fft_valid;
  logic signed [11:0]          fft_re;
  logic signed [11:0]          fft_im;
  logic [TAG_WIDTH-1:0]        fft_tag;
  logic                        framer_busy;
  logic [15:0]                 chirps_binned;
  logic [15:0]                 chirps_dropped;

  qec_framer u_framer (
    .clk                (clk_dsp_gated),
    .clk_free           (clk_dsp),
    .rst_n              (rst_dsp_region_n[0]),
    .rst_aon_n          (rst_dsp_aon_n),
    .write_pointer_gray (write_pointer_far),
    .discard_request    (discard_request_far),
    .fifo_words         (fifo_words),
    .read_pointer_gray  (read_pointer_gray),
    .discard_done       (discard_done),
    .fifo_pending       (fifo_pending),
    .discard_pending    (discard_pending),
    .event_value        (event_value),
    .event_update       (event_update),
    .event_pending      (event_pending),
    .measure_enable     (measure_enable),
    .sums_hold          (sums_hold),
    .fb_write_enable    (fb_write_enable),
    .fb_write_address   (fb_write_address),
    .fb_write_data      (fb_write_data),
    .fb_read_enable     (fb_read_enable),
    .fb_read_address    (fb_read_address),
    .fb_read_data       (fb_read_data),
    .fft_phase_zero     (fft_phase_zero),
    .bin_start          (bin_start),
    .bin_cut            (bin_cut),
    .fft_valid          (fft_valid),
    .fft_re             (fft_re),
    .fft_im             (fft_im),
    .fft_tag            (fft_tag),
    .busy               (framer_busy),
    .chirps_binned      (chirps_binned),
    .chirps_dropped     (chirps_dropped),
    .chirp_cycles       ()
  );

  for (genvar receiver = 0; receiver < RECEIVERS; receiver++) begin : g_buffer
    qec_sram_512x32 u_buffer (
      .scan_mode (1'b0),
      .scan_en   (1'b0),
      .clk0   (clk_dsp_gated),
      .rst0_n (rst_dsp_region_n[0]),
      .en0    (fb_write_enable),
      .we0    (1'b1),
      .addr0  (fb_write_address),
      .wdata0 (fb_write_data[receiver]),
      .rdata0 (),
      .clk1   (clk_dsp_gated),
      .rst1_n (rst_dsp_region_n[0]),
      .en1    (fb_read_enable[receiver]),
      .addr1  (fb_read_address),
      .rdata1 (fb_read_data[receiver])
    );
  end

  // wake logic opens the root gate
  bit gate_enable = 1'b1;

  qec_dsp_wake u_wake (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_aon_n),
    .gate_enable     (gate_enable),
    .fifo_pending    (fifo_pending),
    .discard_pending (discard_pending),
    .config_pending  (1'b0),
    .event_pending   (event_pending),
    .fetch_pending   (1'b0),
    .work_busy       (framer_busy),
    .stop_request    (1'b0),
    .stop_ack        (),
    .clock_enable    (dsp_clock_enable)
  );

  // FFT input phase, free running from its reset
  logic [$clog2(FFT_POINTS)-1:0] fft_phase_q;

  always_ff @(posedge clk_dsp_gated or negedge rst_dsp_region_n[1]) begin
    if (!rst_dsp_region_n[1])
      fft_phase_q <= '0;
    else
      fft_phase_q <= fft_phase_q + 1'b1;
  end

  assign fft_phase_zero = (fft_phase_q == '0);

  // Chirp-start crossing. A request shows on event_pending from the next clk_dsp edge, as the crossing's
  // synchronizers run on the free clock, and the copy is taken 0 to event_hold_max gated edges later, so
  // event_pending may stay high for up to six cycles before event_update. Only rst_n clears the copy.
  int events_delivered = 0;
  int event_hold_max = 5;
  int event_hold = 0;
  int event_raised = 0;
  int event_taken = 0;

  assign event_pending = (event_raised != event_taken);

  always @(posedge clk_dsp) begin
    if (event_request && !event_pending)
      event_raised <= event_raised + 1;
  end

  always @(posedge clk_dsp_gated or negedge rst_dsp_aon_n) begin
    if (!rst_dsp_aon_n) begin
      event_value  <= '0;
      event_update <= 1'b0;
    end else begin
      event_update <= 1'b0;
      if (event_pending && event_hold > 0) begin
        event_hold--;
      end else if (event_pending) begin
        event_value   <= event_next;
        event_update  <= 1'b1;
        event_request <= 1'b0;
        event_taken   <= event_taken + 1;
        event_hold     = $urandom_range(event_hold_max, 0);
        events_delivered++;
      end
    end
  end

  // Words that carry no new chirp start: the copy crosses again, with the last sequence number
  bit crossing_noise = 1'b0;
  int noise_words = 0;
  int closed_starts = 0;

  initial forever begin
    @(negedge clk_dsp);
    if (crossing_noise && !event_request && $urandom_range(24) == 0) begin
      event_next    = event_value;
      event_request = 1'b1;
      noise_words++;
    end
  end

  // chirps sent, and the DC removal's subtraction
  // BY_RULE leaves the outcome to the pairing model below, which sets it at the chirp's pairing
  typedef enum int {MUST_BIN, MAY_DROP, MUST_DROP, SKIPPED, BY_RULE} expectation_t;

  class chirp_record;
    int           number;
    expectation_t expectation;
    logic [11:0]  re [SAMPLES];
    logic [11:0]  im [SAMPLES];
    chirp_event_t event_word;
    bit           with_event;
    bit           expect_cut;
    bit           ruled;
    bit           paired_late;
  endclass

  longint       dc_acc [2*RECEIVERS];
  chirp_record  sent [$];
  chirp_record  sent_last;
  chirp_record  sending;
  chirp_record  filling;
  int           filling_count = 0;

  function automatic logic [11:0] corrected(int channel, logic [11:0] sample);
    longint value;
    if (!adc_config.dc_enable)
      return sample;
    value = longint'(signed'(sample)) - (dc_acc[channel] >>> 8);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return 12'(value);
  endfunction

  // Pointer codes: position b (0 to 39) crosses as gray(b + 12) ^ gray(12), and its storage slot is
  // b mod 20. A value outside the 40 codes has position -1.
  function automatic logic [5:0] pointer_code(int position);
    logic [5:0] shifted;
    logic [5:0] origin;
    shifted = 6'(position + CODE_OFFSET);
    origin  = 6'(CODE_OFFSET);
    return (shifted ^ (shifted >> 1)) ^ (origin ^ (origin >> 1));
  endfunction

  function automatic int code_position(logic [5:0] code);
    for (int position = 0; position < STEPS; position++)
      if (code === pointer_code(position))
        return position;
    return -1;
  endfunction

  function automatic int slot_of(logic [5:0] code);
    int position = code_position(code);
    if (position < 0)
      return 0;
    return (position < WORDS) ? position : position - WORDS;
  endfunction

  // words from the read code up to the write code, -1 if either is not a code
  function automatic int distance(logic [5:0] write_code, logic [5:0] read_code);
    int write_position = code_position(write_code);
    int read_position  = code_position(read_code);
    if (write_position < 0 || read_position < 0)
      return -1;
    return (write_position - read_position + STEPS) % STEPS;
  endfunction

  // words written into the FIFO since the last ingress reset
  int words_written = 0;

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n)
      words_written = 0;
    else if (u_ingress.write)
      words_written++;
  end

  // FIFO order: every word the read half pops is the oldest one written and not yet read or discarded.
  // Each word carries the number of clk_adc resets before it. Words written before a reset may still be
  // popped until the write half is ready again, and from then on they must all have been discarded.
  typedef struct {
    logic [FIFO_WORD_BITS-1:0] word;
    int                        generation;
  } fifo_entry_t;

  fifo_entry_t fifo_model [$];
  int          adc_generation = 0;
  int          words_discarded = 0;
  int          stale_pops = 0;
  logic        adc_ready;
  logic        adc_ready_last = 1'b0;

  assign adc_ready = u_ingress.write_ready;

  always @(negedge rst_adc_n)
    adc_generation++;

  // drop what the discard must have removed once the write half is ready again
  always @(posedge clk_adc) begin
    if (adc_ready && !adc_ready_last) begin
      while (fifo_model.size() > 0 && fifo_model[0].generation < adc_generation) begin
        void'(fifo_model.pop_front());
        words_discarded++;
      end
    end
    adc_ready_last = adc_ready;
  end

  always @(posedge clk_dsp_gated) begin
    logic [FIFO_WORD_BITS-1:0] popped;
    if (u_framer.pop) begin
      if (code_position(read_pointer_gray) < 0)
        fail($sformatf("the read half popped at %b, which is none of the 40 codes", read_pointer_gray));
      popped = fifo_words[slot_of(read_pointer_gray)];
      while (fifo_model.size() > 0 && fifo_model[0].word !== popped && fifo_model[0].generation < adc_generation) begin
        void'(fifo_model.pop_front());
        words_discarded++;
      end
      if (fifo_model.size() == 0)
        fail("the read half popped a word that was never written or was already discarded");
      else if (fifo_model[0].word !== popped)
        fail("the read half popped a word out of order or from a stale slot");
      else begin
        if (fifo_model[0].generation < adc_generation)
          stale_pops++;
        void'(fifo_model.pop_front());
      end
    end
  end

  always @(negedge rst_n)
    fifo_model.delete();

  // The read half steps its pointer at every edge that ends a cycle with a word waiting and the framer
  // out of reset, whatever the chirp-start crossing shows. The pointer is read at the port just after
  // the edge.
  bit framer_running = 1'b0;
  int pops_while_pending = 0;
  int held_errors_shown = 0;

  always @(posedge clk_dsp_gated or negedge rst_dsp_region_n[0]) begin
    logic [5:0] pointer_before;
    bit         pop_due;
    bit         pending;
    if (!rst_dsp_region_n[0]) begin
      framer_running = 1'b0;
    end else begin
      pointer_before = read_pointer_gray;
      pop_due        = framer_running && fifo_pending;
      pending        = event_pending;
      framer_running = 1'b1;
      if (pop_due) begin
        #0.1;
        if (read_pointer_gray === pointer_before)
          fail_shown(pending ? "the read half held a pop with words waiting while the chirp-start crossing was pending"
                             : "the read half held a pop with words waiting", held_errors_shown);
        else if (pending)
          pops_while_pending++;
      end
    end
  end

  // The one-hot read slot has exactly one bit set, at the slot of the read pointer, in every clk_dsp
  // cycle: after pops, discard steps, clk_dsp soft resets and rst_n. It is sampled mid-cycle, from
  // the first rise of rst_n on, because the simulator applies no reset to a level that starts low.
  logic [FIFO_DEPTH-1:0] read_slot_now;
  bit                    slot_check_on = 1'b0;
  logic [5:0]            read_pointer_last = '0;
  int                    slot_cycles = 0;
  int                    slot_pops = 0;
  int                    slot_discard_steps = 0;
  int                    slot_soft_reset_cycles = 0;
  int                    slot_por_cycles = 0;

`ifdef SLOT_DECODE
  assign read_slot_now = FIFO_DEPTH'(1) << u_framer.read_slot;
`else
  assign read_slot_now = `READ_SLOT_REGISTER;
`endif

  int                    slot_errors_shown = 0;

  always @(posedge rst_n)
    slot_check_on = 1'b1;

  always @(negedge clk_dsp iff slot_check_on) begin
    if ($countones(read_slot_now) != 1)
      fail_shown($sformatf("the read slot %b has %0d bits set", read_slot_now, $countones(read_slot_now)),
                 slot_errors_shown);
    else if (read_slot_now !== FIFO_DEPTH'(1) << slot_of(read_pointer_gray))
      fail_shown($sformatf("the read slot %b does not match the read pointer at position %0d",
                           read_slot_now, code_position(read_pointer_gray)), slot_errors_shown);
    slot_cycles++;
    if (read_pointer_gray !== read_pointer_last) begin
      if (discard_pending && !discard_done)
        slot_discard_steps++;
      else
        slot_pops++;
    end
    if (!rst_n)
      slot_por_cycles++;
    else if (!rst_dsp_n)
      slot_soft_reset_cycles++;
    read_pointer_last = read_pointer_gray;
  end

  // Each change of write_gray_q and read_gray_q is one bit, to the next code in the sequence, the wrap
  // from position 39 to 0 included, and only rst_n clears them. Laps count the wraps.
  logic [5:0] write_gray_seen = '0;
  logic [5:0] read_gray_seen = '0;
  int         write_laps = 0;
  int         read_laps = 0;
  int         code_changes = 0;
  int         wide_changes = 0;

  function automatic string step_problem(logic [5:0] earlier, logic [5:0] later);
    int position = code_position(earlier);
    if ($countones(earlier ^ later) != 1) begin
      wide_changes++;
      return $sformatf("changed %0d bits from %b to %b", $countones(earlier ^ later), earlier, later);
    end
    if (code_position(later) < 0)
      return $sformatf("moved from %b to %b, which is none of the 40 codes", earlier, later);
    if (position < 0 || later !== pointer_code((position + 1) % STEPS))
      return $sformatf("moved from %b to %b out of sequence", earlier, later);
    return "";
  endfunction

  always @(u_ingress.write_gray_q) begin
    string problem;
    if (rst_n) begin
      problem = step_problem(write_gray_seen, u_ingress.write_gray_q);
      if (problem != "")
        fail({"write_gray_q ", problem});
      if (code_position(write_gray_seen) == STEPS - 1 && u_ingress.write_gray_q === pointer_code(0))
        write_laps++;
      code_changes++;
    end
    write_gray_seen = u_ingress.write_gray_q;
  end

  always @(u_framer.read_gray_q) begin
    string problem;
    if (rst_n) begin
      problem = step_problem(read_gray_seen, u_framer.read_gray_q);
      if (problem != "")
        fail({"read_gray_q ", problem});
      if (code_position(read_gray_seen) == STEPS - 1 && u_framer.read_gray_q === pointer_code(0))
        read_laps++;
      code_changes++;
    end
    read_gray_seen = u_framer.read_gray_q;
  end

  always @(negedge rst_n) begin
    write_gray_seen = '0;
    read_gray_seen  = '0;
  end

  // Every value out of either pointer synchronizer is one of the 40 codes and 1 to 20 positions ahead
  // of the one before. The far side samples the skewed wires, so this also shows that no edge caught a
  // pointer between two codes.
  logic [5:0] write_sync_seen = '0;
  logic [5:0] read_sync_seen = '0;
  int         sync_values = 0;

  function automatic string sync_problem(logic [5:0] earlier, logic [5:0] later);
    int ahead = distance(later, earlier);
    if (code_position(later) < 0)
      return $sformatf("gave %b, which is none of the 40 codes", later);
    if (ahead < 1 || ahead > WORDS)
      return $sformatf("went from %b to %b, %0d positions ahead", earlier, later, ahead);
    return "";
  endfunction

  always @(u_framer.write_pointer_sync) begin
    string problem;
    if (rst_n && u_framer.rst_aon_n) begin
      problem = sync_problem(write_sync_seen, u_framer.write_pointer_sync);
      if (problem != "")
        fail({"the write pointer's synchronizer ", problem});
      sync_values++;
    end
    write_sync_seen = u_framer.write_pointer_sync;
  end

  always @(u_ingress.read_pointer_sync) begin
    string problem;
    if (rst_n && u_ingress.por_n) begin
      problem = sync_problem(read_sync_seen, u_ingress.read_pointer_sync);
      if (problem != "")
        fail({"the read pointer's synchronizer ", problem});
      sync_values++;
    end
    read_sync_seen = u_ingress.read_pointer_sync;
  end

  // Full, before each clk_adc edge, is exactly 20 positions from the synchronized read code to
  // write_gray_q. A ready write half sees it only if 20 words were unread at one of the last four edges,
  // which covers the synchronizer.
  logic [5:0] read_code_history [4];

  always @(posedge clk_adc) begin
    bit unread_all;
    if (rst_n && u_ingress.por_n
        && u_ingress.full !== (distance(u_ingress.write_gray_q, u_ingress.read_pointer_sync) == WORDS))
      fail($sformatf("full is %b with write code %b and synchronized read code %b", u_ingress.full,
                     u_ingress.write_gray_q, u_ingress.read_pointer_sync));
    if (rst_adc_n && adc_ready && u_ingress.full) begin
      unread_all = (distance(write_pointer_gray, read_pointer_gray) == WORDS);
      foreach (read_code_history[edge_index])
        if (distance(write_pointer_gray, read_code_history[edge_index]) == WORDS)
          unread_all = 1'b1;
      if (!unread_all)
        fail("the write half saw the FIFO full with fewer than 20 words unread");
    end
    for (int edge_index = 3; edge_index > 0; edge_index--)
      read_code_history[edge_index] = read_code_history[edge_index-1];
    read_code_history[0] = read_pointer_gray;
  end

  // Time the write half's return after each clk_adc reset. With clk_dsp running from the reset's end
  // it must be ready by READY_EDGES clk_adc edges after that end, at either rate, and after rst_n by
  // POR_READY_EDGES edges after rst_n rises.
  localparam int READY_EDGES = 9;
  localparam int POR_READY_EDGES = 7;

  int ready_edges = -1;
  int ready_edges_max = 0;
  bit ready_timed = 1'b0;
  int por_edges = -1;
  int por_edges_max = 0;

  always @(posedge dsp_stop)
    ready_timed = 1'b0;

  always @(posedge clk_adc) begin
    if (!rst_adc_n) begin
      ready_edges = 0;
      ready_timed = 1'b1;
    end else if (ready_edges >= 0) begin
      if (ready_edges == 0 && dsp_stop)
        ready_timed = 1'b0;
      ready_edges++;
      if (adc_ready) begin
        if (ready_timed && ready_edges - 1 > READY_EDGES)
          fail($sformatf("the write half was ready %0d clk_adc edges after its reset ended", ready_edges - 1));
        if (ready_timed && ready_edges - 1 > ready_edges_max)
          ready_edges_max = ready_edges - 1;
        ready_edges = -1;
      end
    end
  end

  always @(negedge rst_n)
    por_edges = 0;

  always @(posedge clk_adc) begin
    if (!rst_n) begin
      por_edges = 0;
    end else if (por_edges >= 0) begin
      por_edges++;
      if (adc_ready) begin
        if (por_edges - 1 > POR_READY_EDGES)
          fail($sformatf("the write half was ready %0d clk_adc edges after rst_n", por_edges - 1));
        if (por_edges - 1 > por_edges_max)
          por_edges_max = por_edges - 1;
        por_edges = -1;
      end
    end
  end

  // Write half, edge by edge: the take and overflow rules, DC removal with 1.0's arithmetic (the estimate
  // from before the sample, then the step with that edge's dc_shift), and the word a counted sample must
  // leave in the FIFO. After a lost sample nothing more of that chirp is written; after a reset nothing
  // is taken before a low adc_valid has been sampled with the write half ready.
  int                         model_count = 0;
  bit                         model_dropping = 1'b0;
  bit                         model_aligned = 1'b0;
  bit                         expected_write;
  logic [FIFO_WORD_BITS-1:0]  expected_word;
  bit                         fetch_expected = 1'b0;
  logic [11:0]                fetch_address_expected;
  logic [31:0]                fetch_value_expected;
  int                         fetches_checked = 0;
  int                         dc_steps = 0;
  int                         saturated_high = 0;
  int                         saturated_low = 0;

  // fetch value at the capturing edge
  function automatic logic [31:0] fetch_model(logic [11:0] address);
    if (address == 12'h002)
      return {24'h000000, adc_config.dc_shift, adc_config.dc_enable, 3'b000};
    return 32'(signed'(12'(dc_acc[address[2:0]] >>> 8)));
  endfunction

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      model_count    = 0;
      model_dropping = 1'b0;
      model_aligned  = 1'b0;
      fetch_expected = 1'b0;
      foreach (dc_acc[channel])
        dc_acc[channel] = 0;
    end else begin
      bit take;

      // a fetch captured at the edge before answers now
      if (fetch_expected) begin
        if (!fetch_done)
          fail($sformatf("no answer to the fetch of %h", fetch_address_expected));
        else if (fetch_data !== fetch_value_expected)
          fail($sformatf("fetch of %h gave %h, expected %h", fetch_address_expected, fetch_data,
                         fetch_value_expected));
        fetches_checked++;
        fetch_expected = 1'b0;
      end
      if (fetch_request && (fetch_address == 12'h002 || fetch_address[11:3] == 9'h002)) begin
        fetch_expected         = 1'b1;
        fetch_address_expected = fetch_address;
        fetch_value_expected   = fetch_model(fetch_address);
      end

      // word with the estimate from before this sample
      take = adc_valid && adc_ready && model_aligned;
      expected_word[FIFO_WORD_BITS-1] = (model_count == 0);
      for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
        expected_word[24*receiver+23 -: 12] = corrected(2*receiver, adc_i[receiver]);
        expected_word[24*receiver+11 -: 12] = corrected(2*receiver+1, adc_q[receiver]);
      end
      for (int channel = 0; channel < 2*RECEIVERS; channel++) begin
        longint difference;
        difference = longint'(signed'(channel % 2 == 0 ? adc_i[channel/2] : adc_q[channel/2])) - (dc_acc[channel] >>> 8);
        if (take && adc_config.dc_enable && difference > 2047)
          saturated_high++;
        if (take && adc_config.dc_enable && difference < -2048)
          saturated_low++;
      end

      expected_write = 1'b0;
      if (take) begin
        if (model_count == 0)
          model_dropping = u_ingress.full;
        else if (u_ingress.full)
          model_dropping = 1'b1;
        expected_write = !model_dropping;
        model_count    = (model_count + 1) % CHIRP_SAMPLES;
        if (filling != null && filling_count < CHIRP_SAMPLES) begin
          for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
            filling.re[receiver*CHIRP_SAMPLES + filling_count] = expected_word[24*receiver+23 -: 12];
            filling.im[receiver*CHIRP_SAMPLES + filling_count] = expected_word[24*receiver+11 -: 12];
          end
          filling_count++;
        end

        // step the estimate after the sample
        if (adc_config.dc_enable) begin
          for (int channel = 0; channel < 2*RECEIVERS; channel++) begin
            longint sample;
            sample = longint'(signed'(channel % 2 == 0 ? adc_i[channel/2] : adc_q[channel/2]));
            dc_acc[channel] = dc_acc[channel] + (((sample <<< 8) - dc_acc[channel]) >>> adc_config.dc_shift);
            if (dc_acc[channel] >= (longint'(1) <<< 19) || dc_acc[channel] < -(longint'(1) <<< 19))
              fail($sformatf("DC estimate of channel %0d left 20 bits: %0d", channel, dc_acc[channel]));
          end
          dc_steps++;
        end
      end else begin
        model_count = 0;
      end
      if (u_ingress.write !== expected_write)
        fail($sformatf("FIFO write is %b, the overflow rule gives %b", u_ingress.write, expected_write));
      if (expected_write)
        fifo_model.push_back('{expected_word, adc_generation});
      if (adc_ready && !adc_valid)
        model_aligned = 1'b1;
    end
  end

  // FIFO storage after each clk_adc edge: only the slot at the write pointer may change, and never while
  // it holds an unread word (20 unread); the pointer moves exactly for a counted sample, whose word must
  // then be in that slot. Pointers are taken from the ports before the edge.
  logic [FIFO_DEPTH-1:0][FIFO_WORD_BITS-1:0] storage_seen;
  bit  storage_known = 1'b0;
  int  words_checked = 0;
  int  full_edges = 0;
  int  unread_max = 0;

  always @(posedge clk_adc) begin
    logic [5:0] write_before;
    logic [5:0] read_before;
    logic [5:0] write_expected;
    int         unread;
    bit         modelled;
    write_before = write_pointer_gray;
    read_before  = read_pointer_gray;
    unread       = distance(write_before, read_before);
    modelled     = rst_n && rst_adc_n;
    #1;
    if (!rst_n) begin
      storage_known = 1'b0;
    end else begin
      if (storage_known) begin
        for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
          if (fifo_words[slot] !== storage_seen[slot]) begin
            if (slot != slot_of(write_before))
              fail($sformatf("FIFO slot %0d written with the write pointer at %b", slot, write_before));
            else if (unread == WORDS)
              fail($sformatf("FIFO slot %0d overwritten while it held an unread word", slot));
          end
        end
      end
      if (unread == WORDS)
        full_edges++;
      if (unread > unread_max)
        unread_max = unread;
      write_expected = expected_write ? pointer_code((code_position(write_before) + 1) % STEPS) : write_before;
      if (modelled && write_pointer_gray !== write_expected)
        fail($sformatf("write pointer went from %b to %b, expected a write %b", write_before, write_pointer_gray,
                       expected_write));
      if (!modelled && write_pointer_gray !== write_before)
        fail("write pointer moved in a clk_adc reset");
      if (modelled && expected_write) begin
        if (fifo_words[slot_of(write_before)] !== expected_word)
          fail($sformatf("FIFO word %h, expected %h", fifo_words[slot_of(write_before)], expected_word));
        words_checked++;
      end
      storage_seen  = fifo_words;
      storage_known = 1'b1;
    end
  end

  // send one chirp of 256 samples on clk_adc
  int           chirp_number = 0;
  chirp_event_t sent_event_last = '0;

  task automatic send_chirp(expectation_t expectation, bit with_event, int gap_cycles);
    chirp_record record = new;
    record.number      = chirp_number++;
    record.expectation = expectation;
    record.with_event  = with_event;
    record.expect_cut  = 1'b0;
    sending            = record;
    record.event_word  = '0;
    record.event_word.sequence_number = 4'(record.number % 15 + 1);
    record.event_word.profile         = 3'($urandom_range(7));
    record.event_word.bank            = 1'($urandom_range(1));
    record.event_word.applied         = 1'($urandom_range(1));
    if (!with_event) begin
      record.event_word.profile = '0;
      record.event_word.bank    = 1'b0;
      record.event_word.applied = 1'b0;
    end
    if (with_event) begin
      wait (!event_request);
      sent_event_last = record.event_word;
      event_next    = record.event_word;
      event_request = 1'b1;
      wait (!event_request);
    end
    repeat (gap_cycles) @(posedge clk_adc);
    filling       = record;
    filling_count = 0;
    sent_last     = record;
    sent.push_back(record);
    for (int sample = 0; sample < CHIRP_SAMPLES; sample++) begin
      @(posedge clk_adc);
      #2;
      drive_sample();
    end
    @(posedge clk_adc);
    #2;
    adc_valid = 1'b0;
  endtask

  // Report a chirp start as cut: its own word naming it as the last chirp start cut, as the ramp sends
  // after a clk_ramp reset. expect_cut says whether its chirp's binning must still show it.
  task automatic announce_cut(chirp_record record, bit expect_cut);
    chirp_event_t word;
    word              = record.event_word;
    word.cut_sequence = word.sequence_number;
    if (expect_cut)
      record.expect_cut = 1'b1;
    wait (!event_request);
    sent_event_last = word;
    event_next      = word;
    event_request   = 1'b1;
    wait (!event_request);
  endtask

  task automatic wait_event_delivered(int count);
    wait (events_delivered >= count);
  endtask

  // Sample values: random, or in extreme mode mostly full scale so that the DC removal saturates both
  // ways. With dc_churn, dc_enable and dc_shift change between samples.
  bit extreme_samples = 1'b0;
  bit dc_churn = 1'b0;

  function automatic logic [11:0] sample_value();
    if (!extreme_samples)
      return 12'($urandom);
    case ($urandom_range(3))
      0: return 12'h7FF;
      1: return 12'h800;
      2: return 12'($urandom_range(7) - 4);
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic drive_sample();
    adc_valid = 1'b1;
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      adc_i[receiver] = sample_value();
      adc_q[receiver] = sample_value();
    end
    if (dc_churn) begin
      if ($urandom_range(3) == 0)
        adc_config.dc_enable = !adc_config.dc_enable;
      if ($urandom_range(3) == 0)
        adc_config.dc_shift = extreme_samples ? 4'($urandom_range(2)) : 4'($urandom_range(15));
    end
  endtask

  // A burst of valid samples without a chirp-start event, cut short by a low adc_valid. The framer drops
  // it as a chirp without an event; the DC removal and the FIFO take it like any other samples.
  task automatic send_burst(int length, int gap_cycles);
    filling = null;
    for (int sample = 0; sample < length; sample++) begin
      @(posedge clk_adc);
      #2;
      drive_sample();
    end
    @(posedge clk_adc);
    #2;
    adc_valid = 1'b0;
    repeat (gap_cycles) @(posedge clk_adc);
  endtask

  // drive other values on the pins while adc_valid is low
  bit idle_noise = 1'b0;

  always @(posedge clk_adc) begin
    #1;
    if (idle_noise && !adc_valid) begin
      for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
        adc_i[receiver] = 12'($urandom);
        adc_q[receiver] = 12'($urandom);
      end
    end
  end

  task automatic adc_gap(int cycles);
    repeat (cycles) @(posedge clk_adc);
    #2;
  endtask

  // compare each binned chirp with the chirps sent, in order
  int           feed_index = 0;
  chirp_record  binning;
  int           binned_seen = 0;
  int           skipped_seen = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // The read-slot and gap checks show their first ten errors even after thirty others.
  task automatic fail_shown(string message, inout int shown);
    errors++;
    if (errors <= 30 || shown < 10)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    shown++;
  endtask

  function automatic bit first_matches(chirp_record record);
    return (record.re[0] == fft_re) && (record.im[0] == fft_im);
  endfunction

  chirp_record          candidate;
  logic [TAG_WIDTH-1:0] tag;
  int                   receiver;
  int                   index;

  // bin_cut at each start of binning, for the chirp whose first sample follows
  bit cut_at_start [$];
  int cut_binned = 0;

  always @(posedge clk_dsp_gated) begin
    if (!rst_dsp_region_n[0])
      cut_at_start.delete();
    else if (bin_start)
      cut_at_start.push_back(bin_cut);
  end

  always @(posedge clk_dsp_gated) begin
    if (!rst_dsp_region_n[0]) begin
      feed_index = 0;
    end else if (fft_valid) begin
      if (feed_index == 0) begin
        binning = null;
        while (sent.size() > 0) begin
          candidate = sent.pop_front();
          if (candidate.expectation != SKIPPED && candidate.expectation != MUST_DROP && first_matches(candidate)) begin
            binning = candidate;
            break;
          end
          if (candidate.expectation == MUST_BIN)
            fail($sformatf("chirp %0d was not binned", candidate.number));
          if (candidate.expectation == MUST_DROP && first_matches(candidate))
            fail(candidate.ruled ? $sformatf("chirp %0d was binned, but it had no chirp start when it was paired",
                                             candidate.number)
                                 : $sformatf("chirp %0d was binned, but it must be dropped", candidate.number));
          skipped_seen++;
        end
        if (binning == null)
          fail("binned a chirp that was never sent");
        else if (binning.paired_late && fft_tag[TAG_WIDTH-1 -: 5] !== {binning.event_word.applied,
                                                                        binning.event_word.bank,
                                                                        binning.event_word.profile})
          fail($sformatf("chirp %0d, paired once the crossing was still, binned with tag %h, expected profile %0d bank %0d applied %0d of chirp start %0d",
                         binning.number, fft_tag, binning.event_word.profile, binning.event_word.bank,
                         binning.event_word.applied, binning.event_word.sequence_number));
        if (!fft_phase_zero)
          fail("first sample of a chirp off the FFT phase");
        if (cut_at_start.size() == 0) begin
          fail("first sample of a chirp without a start of binning");
        end else begin
          bit cut;
          cut = cut_at_start.pop_front();
          if (binning != null && cut !== binning.expect_cut)
            fail($sformatf("chirp %0d binned with bin_cut %b, expected %b", binning.number, cut, binning.expect_cut));
          if (cut)
            cut_binned++;
        end
      end
      if (binning != null) begin
        receiver = feed_index / CHIRP_SAMPLES;
        index    = feed_index % CHIRP_SAMPLES;
        tag      = {binning.event_word.applied, binning.event_word.bank, binning.event_word.profile, 2'(receiver),
               SEGMENT_BITS'(index / FFT_POINTS), (receiver == RECEIVERS - 1) && (index / FFT_POINTS == SEGMENTS - 1)};
        if (fft_re !== binning.re[feed_index] || fft_im !== binning.im[feed_index])
          fail($sformatf("chirp %0d sample %0d: got %h %h, expected %h %h", binning.number, feed_index,
                         fft_re, fft_im, binning.re[feed_index], binning.im[feed_index]));
        if (fft_tag !== tag)
          fail($sformatf("chirp %0d sample %0d: tag %h, expected %h", binning.number, feed_index, fft_tag, tag));
        if ((index % FFT_POINTS == 0) && !fft_phase_zero)
          fail($sformatf("chirp %0d sample %0d: segment start off the FFT phase", binning.number, feed_index));
      end
      feed_index++;
      if (feed_index == SAMPLES) begin
        feed_index = 0;
        binned_seen++;
      end
    end else if (feed_index != 0) begin
      fail($sformatf("FFT input stopped after %0d samples", feed_index));
      feed_index = 0;
    end
  end

  // Chirp-start pairing as the plan gives it, followed at each gated edge. A first sample popped while
  // event_pending is high, and still high at its classification, is paired in the first cycle with
  // event_pending low, with the newest chirp start delivered by then. Any other first sample is paired
  // at its classification. Either way the pairing uses up the chirp start, and a chirp without one is
  // dropped. With pairing_checks set, BY_RULE chirps take their outcome from here, and the drop count
  // must move in the cycle after each drop and in no other cycle.
  typedef enum int {WATCH_NONE, WATCH_CLASSIFY, WATCH_WAIT, WATCH_PAIR, WATCH_DROP} watch_t;

  bit           pairing_checks = 1'b0;
  logic [3:0]   rule_sequence = '0;
  bit           rule_fresh = 1'b0;
  chirp_event_t rule_word = '0;
  bit           rule_classify = 1'b0;
  bit           rule_popped_pending = 1'b0;
  chirp_record  rule_popped;
  bit           rule_waiting = 1'b0;
  bit           rule_measuring = 1'b0;
  chirp_record  rule_waiter;
  watch_t       watch_last = WATCH_NONE;
  chirp_record  watch_chirp;
  int           dropped_last = 0;
  int           late_pairs = 0;
  int           late_drops = 0;
  int           quiet_pairs = 0;
  int           quiet_drops = 0;

  // the chirp sent whose first sample is this word
  function automatic chirp_record chirp_of_first(logic [FIFO_WORD_BITS-1:0] word);
    for (int position = sent.size() - 1; position >= 0; position--) begin
      bit same = 1'b1;
      for (int receiver = 0; receiver < RECEIVERS; receiver++)
        if (sent[position].re[receiver*CHIRP_SAMPLES] !== word[24*receiver+23 -: 12]
            || sent[position].im[receiver*CHIRP_SAMPLES] !== word[24*receiver+11 -: 12])
          same = 1'b0;
      if (same)
        return sent[position];
    end
    return null;
  endfunction

  // pair or drop a chirp and use up the chirp start
  function automatic watch_t rule_decide(chirp_record chirp, bit measuring, bit late);
    watch_t watch = WATCH_NONE;
    if (measuring)
      watch = rule_fresh ? WATCH_PAIR : WATCH_DROP;
    if (chirp != null && chirp.expectation == BY_RULE) begin
      chirp.ruled       = 1'b1;
      chirp.paired_late = late && measuring && rule_fresh;
      if (!measuring) begin
        chirp.expectation = SKIPPED;
      end else if (rule_fresh) begin
        chirp.expectation = MUST_BIN;
        chirp.event_word  = rule_word;
      end else begin
        chirp.expectation = MUST_DROP;
      end
      if (measuring && late && rule_fresh)
        late_pairs++;
      if (measuring && late && !rule_fresh)
        late_drops++;
      if (measuring && !late && rule_fresh)
        quiet_pairs++;
      if (measuring && !late && !rule_fresh)
        quiet_drops++;
    end
    rule_fresh = 1'b0;
    return watch;
  endfunction

  always @(negedge rst_dsp_aon_n) begin
    rule_sequence = '0;
    rule_fresh    = 1'b0;
  end

  always @(posedge clk_dsp_gated) begin
    logic [FIFO_WORD_BITS-1:0] word;
    watch_t                    watch;
    chirp_record               chirp;
    int                        number;
    int                        dropped;

    // the drop count moves in the cycle after a drop
    dropped = chirps_dropped;
    number  = (watch_chirp == null) ? -1 : watch_chirp.number;
    if (pairing_checks && rst_dsp_region_n[0]) begin
      case (watch_last)
        WATCH_CLASSIFY:
          if (dropped != dropped_last)
            fail($sformatf("chirp %0d was dropped at the classification of its first sample, which was popped while the crossing moved",
                           number));
        WATCH_WAIT:
          if (dropped != dropped_last)
            fail($sformatf("chirp %0d was dropped while its first sample waited for the crossing to be still", number));
        WATCH_PAIR:
          if (dropped != dropped_last)
            fail($sformatf("chirp %0d was dropped when it was paired, with chirp start %0d there", number,
                           watch_chirp == null ? 0 : watch_chirp.event_word.sequence_number));
        WATCH_DROP:
          if (dropped != dropped_last + 1)
            fail($sformatf("chirp %0d had no chirp start when it was paired, and %0d drops were counted, expected 1",
                           number, dropped - dropped_last));
        default: ;
      endcase
    end
    dropped_last = dropped;

    // record a new chirp start
    if (event_update && event_value.sequence_number != 4'd0 && event_value.sequence_number != rule_sequence) begin
      rule_sequence = event_value.sequence_number;
      rule_fresh    = 1'b1;
      rule_word     = event_value;
    end

    // classify, wait or pair
    watch = WATCH_NONE;
    chirp = null;
    if (!rst_dsp_region_n[0]) begin
      rule_classify = 1'b0;
      rule_waiting  = 1'b0;
    end else begin
      if (rule_classify) begin
        rule_waiting = 1'b0;
        chirp        = rule_popped;
        if (rule_popped_pending && event_pending) begin
          rule_waiting   = 1'b1;
          rule_measuring = measure_enable;
          rule_waiter    = rule_popped;
          watch          = WATCH_CLASSIFY;
        end else begin
          watch = rule_decide(rule_popped, measure_enable, 1'b0);
        end
      end else if (rule_waiting) begin
        chirp = rule_waiter;
        if (event_pending) begin
          watch = WATCH_WAIT;
        end else begin
          watch        = rule_decide(rule_waiter, rule_measuring, 1'b1);
          rule_waiting = 1'b0;
        end
      end

      // a first sample popped in this cycle
      word                = fifo_words[slot_of(read_pointer_gray)];
      rule_classify       = u_framer.pop && word[FIFO_WORD_BITS-1];
      rule_popped_pending = event_pending;
      rule_popped         = rule_classify ? chirp_of_first(word) : null;
    end
    watch_last  = watch;
    watch_chirp = chirp;
  end

  // wait until everything sent has been binned or dropped
  task automatic settle(int limit_us);
    real limit = $realtime + 1000.0 * limit_us;
    int quiet = 0;
    while (quiet < 64 && $realtime < limit) begin
      @(posedge clk_dsp);
      if (framer_busy || fifo_pending || event_request || adc_valid)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 64)
      fail("the framer did not go idle");
  endtask

  // close a scenario: everything expected must have come out
  int errors_reported = 0;

  task automatic finish_scenario(string name, int binned_delta, int dropped_delta, int binned_before,
                                 int dropped_before);
    settle(200);
    while (sent.size() > 0) begin
      chirp_record candidate = sent.pop_front();
      if (candidate.expectation == MUST_BIN)
        fail($sformatf("%s: chirp %0d was not binned", name, candidate.number));
      if (candidate.expectation == BY_RULE)
        fail($sformatf("%s: chirp %0d was never paired or dropped", name, candidate.number));
    end
    if (binned_delta >= 0 && int'(chirps_binned) - binned_before != binned_delta)
      fail($sformatf("%s: %0d chirps binned, expected %0d", name, int'(chirps_binned) - binned_before, binned_delta));
    if (dropped_delta >= 0 && int'(chirps_dropped) - dropped_before != dropped_delta)
      fail($sformatf("%s: %0d chirps dropped, expected %0d", name, int'(chirps_dropped) - dropped_before,
                     dropped_delta));
    if (errors == errors_reported) begin
      checks_passed++;
      $display("fifo_tb: %-48s passed (binned %0d, dropped %0d)", name, chirps_binned, chirps_dropped);
    end else begin
      checks_failed++;
      $display("fifo_tb: %-48s FAILED", name);
    end
    errors_reported = errors;
  endtask

  // fetch window of the ingress, one fetch at a time
  bit fetch_busy = 1'b0;

  task automatic fetch(logic [11:0] address, output logic [31:0] value);
    wait (!fetch_busy);
    fetch_busy = 1'b1;
    @(posedge clk_adc);
    #2;
    fetch_request = 1'b1;
    fetch_address = address;
    @(posedge clk_adc);
    #2;
    fetch_request = 1'b0;
    wait (fetch_done);
    value = fetch_data;
    @(posedge clk_adc);
    fetch_busy = 1'b0;
  endtask

  // DC levels and the DC settings fetched at random edges while samples arrive; the edge model checks
  // each answer
  bit dc_fetches_on = 1'b0;

  initial forever begin
    logic [31:0] value;
    @(posedge clk_adc);
    if (dc_fetches_on && !fetch_busy && rst_adc_n && $urandom_range(2) == 0)
      fetch(($urandom_range(4) == 0) ? 12'h002 : 12'h010 + 12'($urandom_range(7)), value);
  end

  // Stop clk_dsp for at most 480 ns at least 4 us apart. Binning wins back 160 cycles in each 2 us chirp gap,
  // so denser stops would fall behind the chirps and drop them as specified.
  bit dsp_stops_on = 1'b0;
  int dsp_stop_max = 480;

  initial forever begin
    #($urandom_range(10000, 4000));
    if (dsp_stops_on) begin
      dsp_stop = 1'b1;
      #($urandom_range(dsp_stop_max, 5));
      dsp_stop = 1'b0;
    end
  end

  // Reset clk_adc once, with its bit high for 60 to 400 ns. Half the time clk_dsp stops for 50 ns to 40
  // ADC periods and the reset starts inside that stop, so the FIFO holds words that the read half has
  // not popped, up to all 20 of them.
  int unsigned trials = 40;
  int          adc_resets_seen = 0;

  always @(negedge rst_adc_n)
    adc_resets_seen++;

  task automatic adc_reset_busy();
    int resets_before = adc_resets_seen;
    int stop_ns = 0;
    if ($urandom_range(1)) begin
      stop_ns = $urandom_range(int'(40.0 * adc_period), 50);
      dsp_stop = 1'b1;
      fork
        begin
          #(stop_ns);
          dsp_stop = 1'b0;
        end
      join_none
      #($urandom_range(stop_ns, 0));
    end
    soft_reset_adc = 1'b1;
    #($urandom_range(400, 60));
    soft_reset_adc = 1'b0;
    wait (adc_resets_seen > resets_before && rst_adc_n);
  endtask

  // Hold clk_dsp at its level for exactly hold_ns: the stop is set just after an edge, the clock still
  // makes its next edge, holds from there and makes the following one hold_ns later.
  task automatic hold_dsp(real hold_ns);
    @(clk_dsp);
    #0.001;
    dsp_stop = 1'b1;
    #(hold_ns - 0.001);
    dsp_stop = 1'b0;
  endtask

  function automatic int unread_words();
    return distance(write_pointer_gray, read_pointer_gray);
  endfunction

  // Gap trials: clk_adc stops between chirps and the root gate closes with the FIFO empty, then clk_adc
  // restarts so that every edge falls offset_ns after a clk_dsp edge. The first word popped after the
  // gate opens must be the chirp's first sample with its first-sample flag, and the first frame-buffer
  // write must put that sample at index 0.
  bit                         gap_armed = 1'b0;
  bit                         gap_written;
  bit                         gap_gate_closed;
  bit                         gap_popped;
  bit                         gap_stored;
  realtime                    gap_write_time;
  logic [FIFO_WORD_BITS-1:0]  gap_word;
  logic [8:0]                 gap_store_address;
  logic [RECEIVERS-1:0][31:0] gap_store_data;
  int                         gap_edges;
  int                         gap_edges_min = 1000;
  int                         gap_edges_max = 0;
  int                         gap_errors_shown = 0;

  always @(posedge clk_adc) begin
    if (gap_armed && !gap_written && u_ingress.write) begin
      gap_written     = 1'b1;
      gap_gate_closed = !dsp_clock_enable && !fifo_pending;
      gap_write_time  = $realtime;
    end
  end

  always @(posedge clk_dsp_gated) begin
    if (gap_armed && gap_written && !gap_popped && u_framer.pop) begin
      gap_popped = 1'b1;
      gap_word   = fifo_words[slot_of(read_pointer_gray)];
      gap_edges  = int'($ceil(($realtime - gap_write_time) / dsp_period - 0.001));
    end
    if (gap_armed && gap_popped && !gap_stored && fb_write_enable) begin
      gap_stored        = 1'b1;
      gap_store_address = fb_write_address;
      gap_store_data    = fb_write_data;
    end
  end

  task automatic gap_trial(real offset_ns);
    chirp_record               record;
    logic [FIFO_WORD_BITS-1:0] expected;
    int                        quiet;
    gap_written = 1'b0;
    gap_popped  = 1'b0;
    gap_stored  = 1'b0;
    adc_stop    = 1'b1;
    fork
      send_chirp(MUST_BIN, 1'b1, 1);
      begin
        // eight cycles with the event taken, the gate closed and nothing waiting
        quiet = 0;
        while (quiet < 8) begin
          @(posedge clk_dsp);
          quiet = (event_request || dsp_clock_enable || fifo_pending || framer_busy) ? 0 : quiet + 1;
        end
        @(posedge clk_dsp);
        #(offset_ns);
        gap_armed = 1'b1;
        adc_stop  = 1'b0;
      end
    join
    settle(50);
    gap_armed = 1'b0;
    record = sent_last;

    // the first word popped and the first frame-buffer write
    expected[FIFO_WORD_BITS-1] = 1'b1;
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      expected[24*receiver+23 -: 12] = record.re[receiver*CHIRP_SAMPLES];
      expected[24*receiver+11 -: 12] = record.im[receiver*CHIRP_SAMPLES];
    end
    if (!gap_written || !gap_gate_closed)
      fail_shown($sformatf("gap at %0.3f ns: the first sample did not find the gate closed and the FIFO empty",
                           offset_ns), gap_errors_shown);
    else if (!gap_popped)
      fail_shown($sformatf("gap at %0.3f ns: nothing was popped after the first sample", offset_ns),
                 gap_errors_shown);
    else if (gap_word !== expected)
      fail_shown($sformatf("gap at %0.3f ns: first word popped %h (flag %b), expected the first sample %h",
                           offset_ns, gap_word, gap_word[FIFO_WORD_BITS-1], expected), gap_errors_shown);
    if (gap_popped && !gap_stored)
      fail_shown($sformatf("gap at %0.3f ns: the first sample was not written to a frame buffer", offset_ns),
                 gap_errors_shown);
    else if (gap_stored) begin
      if (gap_store_address[7:0] != 8'd0)
        fail_shown($sformatf("gap at %0.3f ns: first frame-buffer write at index %0d", offset_ns,
                             gap_store_address[7:0]), gap_errors_shown);
      for (int receiver = 0; receiver < RECEIVERS; receiver++)
        if (gap_store_data[receiver] !== {{4{expected[24*receiver+23]}}, expected[24*receiver+23 -: 12],
                                          {4{expected[24*receiver+11]}}, expected[24*receiver+11 -: 12]})
          fail_shown($sformatf("gap at %0.3f ns: receiver %0d's first sample written as %h", offset_ns,
                               receiver, gap_store_data[receiver]), gap_errors_shown);
    end
    if (gap_popped) begin
      gap_edges_min = (gap_edges < gap_edges_min) ? gap_edges : gap_edges_min;
      gap_edges_max = (gap_edges > gap_edges_max) ? gap_edges : gap_edges_max;
    end
  endtask

  // end a run that hangs as failed
  initial begin
    #3ms;
    #(trials * 100us);
    $display("ERROR at %0.1f ns: simulation time limit reached", $realtime);
    $display("fifo_tb: %0d code changes, %0d of them of more than one bit", code_changes, wide_changes);
    $display("fifo_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

  int binned_mark;
  int dropped_mark;
  int delivered_mark;

  task automatic mark();
    binned_mark  = chirps_binned;
    dropped_mark = chirps_dropped;
  endtask

  // A cut that reaches the framer before its chirp's binning begins goes out on bin_cut: before the
  // samples, while they are written, and with them all in and the binning held. A cut after the binning
  // has begun changes nothing, a cut sent again is not new, and the next chirp start is not cut. Each
  // chirp is binned and none dropped.
  task automatic cut_scenarios();
    mark();
    delivered_mark = events_delivered;
    fork
      send_chirp(MUST_BIN, 1'b1, 60);
      begin
        wait_event_delivered(delivered_mark + 1);
        announce_cut(sending, 1'b1);
      end
    join
    fork
      send_chirp(MUST_BIN, 1'b1, 40);
      begin
        wait (filling_count == 100);
        announce_cut(filling, 1'b1);
      end
    join
    adc_gap(10);
    announce_cut(sent_last, 1'b1);
    send_chirp(MUST_BIN, 1'b1, 40);

    // cut with the samples in and the binning held, then after the binning has begun
    sums_hold = 1'b1;
    send_chirp(MUST_BIN, 1'b1, 40);
    adc_gap(20);
    announce_cut(sent_last, 1'b1);
    adc_gap(10);
    sums_hold = 1'b0;
    settle(200);
    send_chirp(MUST_BIN, 1'b1, 40);
    fork
      wait (bin_start);
      #20000;
    join_any
    disable fork;
    if (!bin_start)
      fail("no start of binning after the chirp");
    announce_cut(sent_last, 1'b0);
    finish_scenario($sformatf("cut before, while and after its samples, %0d cut", cut_binned), 5, 0, binned_mark,
                    dropped_mark);

    // with the binning held, a cut of the chirp being written marks its own half, not the older full one
    mark();
    sums_hold = 1'b1;
    send_chirp(MUST_BIN, 1'b1, 40);
    fork
      send_chirp(MUST_BIN, 1'b1, 40);
      begin
        wait (filling_count == 200);
        announce_cut(filling, 1'b1);
      end
    join
    adc_gap(20);
    sums_hold = 1'b0;
    settle(100);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("cut of the newer of two held chirps", 3, 0, binned_mark, dropped_mark);
  endtask

  // The record of the latest chirp start outlives a clk_dsp soft reset. A chirp start paired before the
  // reset is not paired again, even when it arrives once more after the reset as from a crossing that
  // sends again, so the next chirp without a chirp start of its own is dropped.
  task automatic record_scenarios();
    send_chirp(MUST_BIN, 1'b1, 40);
    settle(50);
    soft_reset_dsp = 1'b1;
    wait (!rst_dsp_n);
    #200;
    soft_reset_dsp = 1'b0;
    wait (rst_dsp_region_n[0]);
    #200;
    wait (!event_request);
    event_next    = sent_event_last;
    event_request = 1'b1;
    wait (!event_request);
    send_chirp(MUST_DROP, 1'b0, 40);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("chirp start paired before a clk_dsp reset", 1, 1, 0, 0);

    // a chirp start not yet paired at the reset is paired after it, and so is its cut sent after it
    for (int trial = 0; trial < 2; trial++) begin
      settle(50);
      delivered_mark = events_delivered;
      fork
        send_chirp(MUST_BIN, 1'b1, 100);
        begin
          wait_event_delivered(delivered_mark + 1);
          soft_reset_dsp = 1'b1;
          wait (!rst_dsp_n);
          #100;
          soft_reset_dsp = 1'b0;
          wait (rst_dsp_region_n[0]);
          if (trial == 1)
            announce_cut(sending, 1'b1);
        end
      join
    end
    finish_scenario("chirp start before a clk_dsp reset, paired after", 1, 0, 0, 0);
  endtask

  // a new chirp start with a sequence number of its own
  function automatic chirp_event_t new_chirp_start();
    chirp_event_t word;
    word                 = '0;
    word.sequence_number = 4'(chirp_number++ % 15 + 1);
    word.profile         = 3'($urandom_range(7));
    word.bank            = 1'($urandom_range(1));
    word.applied         = 1'($urandom_range(1));
    return word;
  endfunction

  // send a word through the crossing and wait for its copy
  task automatic cross_word(chirp_event_t word);
    wait (!event_request);
    event_next    = word;
    event_request = 1'b1;
    wait (!event_request);
  endtask

  // Start a chirp whose outcome the pairing model decides, after gap_cycles clk_adc cycles with
  // adc_valid low. The crossing stays quiet near the first sample unless the caller moves it.
  task automatic start_ruled_chirp(output chirp_record record, input int gap_cycles);
    record             = new;
    record.number      = chirp_number++;
    record.expectation = BY_RULE;
    record.event_word  = '0;
    crossing_noise     = 1'b0;
    wait (!event_request);
    repeat (gap_cycles) @(posedge clk_adc);
    filling       = record;
    filling_count = 0;
    sent_last     = record;
    sending       = record;
    sent.push_back(record);
  endtask

  // Send the rest of a ruled chirp's samples, with words of the last sequence number crossing in between.
  task automatic finish_ruled_chirp(int first);
    for (int sample = first; sample < CHIRP_SAMPLES; sample++) begin
      @(posedge clk_adc);
      #2;
      drive_sample();
      crossing_noise = (sample >= 16 && sample < CHIRP_SAMPLES - 16);
    end
    crossing_noise = 1'b0;
    @(posedge clk_adc);
    #2;
    adc_valid = 1'b0;
  endtask

  // A chirp whose chirp start crosses near its first sample. The first sample is driven four clk_dsp
  // cycles before the clk_adc edge that takes it, and the crossing is asked to move request_edge clk_dsp
  // edges after that plus part of a cycle, up to five cycles after the take. kind 0 moves nothing, 1
  // sends a word with the last sequence number and 2 a new chirp start. With older set, a new chirp
  // start is delivered before the chirp and left for it.
  task automatic near_start_chirp(int kind, bit older, int request_edge, int gap_cycles);
    chirp_record  record;
    chirp_event_t word;
    if (older)
      cross_word(new_chirp_start());
    start_ruled_chirp(record, gap_cycles);
    @(posedge clk_adc);
    #2;
    drive_sample();
    if (!dsp_clock_enable)
      closed_starts++;
    if (kind != 0) begin
      word = (kind == 2) ? new_chirp_start() : event_value;
      fork
        begin
          repeat (request_edge) @(posedge clk_dsp);
          #(dsp_period * $urandom_range(95, 5) / 100.0);
          event_next    = word;
          event_request = 1'b1;
        end
      join_none
    end
    finish_ruled_chirp(1);
  endtask

  // Chirp starts crossing near first samples: every kind, with and without an older chirp start, at
  // nine request edges around the first sample, after 2 us gaps or gaps long enough for the root gate to close
  task automatic near_start_scenarios();
    int late_pairs_before  = late_pairs;
    int late_drops_before  = late_drops;
    int quiet_pairs_before = quiet_pairs;
    int quiet_drops_before = quiet_drops;
    int pops_before        = pops_while_pending;
    int noise_before       = noise_words;
    int closed_before      = closed_starts;
    int pairs;
    int drops;
    mark();
    pairing_checks = 1'b1;
    for (int trial = 0; trial < 54; trial++)
      near_start_chirp(trial % 3, (trial / 3) % 2, (trial / 6) % 9, $urandom_range(1) ? 50 : 320);
    settle(100);
    pairs = late_pairs - late_pairs_before + quiet_pairs - quiet_pairs_before;
    drops = late_drops - late_drops_before + quiet_drops - quiet_drops_before;
    if (late_pairs == late_pairs_before || late_drops == late_drops_before || quiet_pairs == quiet_pairs_before
        || quiet_drops == quiet_drops_before)
      fail($sformatf("pairing cases not all reached: %0d late pairs, %0d late drops, %0d pairs and %0d drops at classification",
                     late_pairs - late_pairs_before, late_drops - late_drops_before,
                     quiet_pairs - quiet_pairs_before, quiet_drops - quiet_drops_before));
    if (pops_while_pending == pops_before)
      fail("no word was popped while the crossing was pending");
    if (closed_starts == closed_before)
      fail("no first sample came with the root gate closed");
    finish_scenario($sformatf("chirp starts near first samples, %0d/%0d late", late_pairs - late_pairs_before,
                              late_drops - late_drops_before), pairs, drops, binned_mark, dropped_mark);
    $display("fifo_tb: %0d pairs and %0d drops at classification, %0d first samples with the gate closed, %0d pops while pending, %0d repeated words",
             quiet_pairs - quiet_pairs_before, quiet_drops - quiet_drops_before, closed_starts - closed_before,
             pops_while_pending - pops_before, noise_words - noise_before);
    pairing_checks = 1'b0;
  endtask

  // clk_dsp stops for the longest time that loses nothing, from just before a first sample, and the
  // chirp start crosses in the stop: either the chirp start itself or, after a chirp start delivered
  // before the stop, a word with the last sequence number. The clock restarts with the FIFO full of the
  // chirp's words and the crossing still moving, and every word must still be taken.
  task automatic stop_start_scenarios();
    chirp_record  record;
    chirp_event_t word;
    logic [31:0]  value;
    int           overflow_before;
    int           late_before = late_pairs;
    real          hold_ns = (WORDS - 3) * adc_period;
    real          request_ns;
    mark();
    pairing_checks = 1'b1;
    fetch(12'h000, value);
    overflow_before = value;
    for (int trial = 0; trial < 8; trial++) begin
      if (trial % 2)
        cross_word(new_chirp_start());
      start_ruled_chirp(record, 50);
      word       = (trial % 2) ? event_value : new_chirp_start();
      request_ns = adc_period + $urandom_range(int'((hold_ns - 2.0 * adc_period) * 1000.0), 0) / 1000.0;
      @(posedge clk_adc);
      #2;
      drive_sample();
      fork
        begin
          @(clk_dsp);
          #0.001;
          dsp_stop = 1'b1;
          #(request_ns);
          event_next    = word;
          event_request = 1'b1;
          #(hold_ns - 0.001 - request_ns);
          dsp_stop = 1'b0;
        end
      join_none
      finish_ruled_chirp(1);
      if (record.expectation != MUST_BIN)
        fail($sformatf("chirp %0d, whose chirp start crossed before a clk_dsp restart, was not paired with it",
                       record.number));
    end
    fetch(12'h000, value);
    if (value != overflow_before)
      fail($sformatf("%0d chirps lost samples in clk_dsp stops of %0.0f ns with the crossing moving at the restart",
                     value - overflow_before, hold_ns));
    finish_scenario($sformatf("%0.0f ns stops, chirp start in the stop, %0d late", hold_ns,
                              late_pairs - late_before), 8, 0, binned_mark, dropped_mark);
    pairing_checks = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int          overflow_before;
    int          high_before;
    int          discarded_min;
    int          low_before;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    $display("fifo_tb: seed %0d, %0d MSPS, clk_dsp %0.1f ns, clk_adc %0.1f ns", seed, rate, dsp_period, adc_period);
    if (FIFO_DEPTH != WORDS)
      fail($sformatf("the FIFO has %0d words, the bench expects %0d", FIFO_DEPTH, WORDS));
    adc_config.dc_enable = 1'b0;
    adc_config.dc_shift  = 4'd4;
    #100;
    rst_n = 1'b1;
    #2000;

    // ordinary chirps, DC removal off
    mark();
    for (int chirp = 0; chirp < 4; chirp++) begin
      send_chirp(MUST_BIN, 1'b1, 40);
    end
    finish_scenario("chirps in order", 4, 0, binned_mark, dropped_mark);

    // DC removal on, several shifts
    mark();
    for (int chirp = 0; chirp < 4; chirp++) begin
      adc_gap(10);
      adc_config.dc_enable = 1'b1;
      adc_config.dc_shift  = 4'($urandom_range(15));
      send_chirp(MUST_BIN, 1'b1, 40);
    end
    finish_scenario("DC removal", 4, 0, binned_mark, dropped_mark);

    // dc_enable and dc_shift change between samples, bursts of valid samples between runs of invalid
    // ones, other values on the pins while adc_valid is low, DC levels fetched while samples arrive
    mark();
    dc_churn      = 1'b1;
    idle_noise    = 1'b1;
    dc_fetches_on = 1'b1;
    for (int chirp = 0; chirp < 3; chirp++) begin
      for (int burst = 0; burst < 4; burst++)
        send_burst($urandom_range(40, 1), $urandom_range(12, 1));
      send_chirp(MUST_BIN, 1'b1, 40);
    end
    finish_scenario("DC settings changing between samples, bursts", 3, 12, binned_mark, dropped_mark);

    // DC removal saturating both ways: full-scale samples and shifts of 0 to 2
    mark();
    high_before = saturated_high;
    low_before  = saturated_low;
    extreme_samples = 1'b1;
    adc_config.dc_enable = 1'b1;
    adc_config.dc_shift  = 4'd1;
    for (int chirp = 0; chirp < 2; chirp++) begin
      send_burst($urandom_range(40, 1), $urandom_range(12, 1));
      send_chirp(MUST_BIN, 1'b1, 40);
    end
    extreme_samples = 1'b0;
    if (saturated_high == high_before || saturated_low == low_before)
      fail("DC removal did not saturate both ways");
    finish_scenario($sformatf("DC removal saturating, %0d high, %0d low", saturated_high - high_before,
                              saturated_low - low_before), 2, 2, binned_mark, dropped_mark);

    // chirps back to back, no low adc_valid between them
    mark();
    fork
      begin
        send_chirp(MUST_BIN, 1'b1, 40);
        for (int chirp = 0; chirp < 3; chirp++)
          send_chirp(MUST_BIN, 1'b0, 0);
      end
      begin
        for (int chirp = 0; chirp < 3; chirp++) begin
          wait (filling_count == 100);
          wait (!event_request);
          event_next    = '0;
          event_next.sequence_number = 4'(chirp_number % 15 + 1);
          event_request = 1'b1;
          wait (filling_count == CHIRP_SAMPLES);
        end
      end
    join
    finish_scenario("chirps back to back", 4, 0, binned_mark, dropped_mark);

    // clk_dsp stops of up to 480 ns while samples arrive
    mark();
    dsp_stops_on = 1'b1;
    for (int chirp = 0; chirp < 8; chirp++)
      send_chirp(MUST_BIN, 1'b1, 40);
    dsp_stops_on = 1'b0;
    finish_scenario("clk_dsp stops up to 480 ns", 8, 0, binned_mark, dropped_mark);

    // clk_adc stops inside chirps and in the gaps
    mark();
    fork
      for (int chirp = 0; chirp < 4; chirp++)
        send_chirp(MUST_BIN, 1'b1, 40);
      repeat (12) begin
        #($urandom_range(4000, 300));
        adc_stop = 1'b1;
        #($urandom_range(3000, 10));
        adc_stop = 1'b0;
      end
    join
    finish_scenario("clk_adc stops", 4, 0, binned_mark, dropped_mark);

    // root gate disabled
    mark();
    gate_enable = 1'b0;
    for (int chirp = 0; chirp < 2; chirp++)
      send_chirp(MUST_BIN, 1'b1, 40);
    gate_enable = 1'b1;
    finish_scenario("gate held open", 2, 0, binned_mark, dropped_mark);

    // A long clk_dsp stop overflows the FIFO after exactly 20 words: that chirp is dropped and counted,
    // and the DC removal goes on through the lost samples.
    dc_fetches_on = 1'b0;
    mark();
    fetch(12'h000, value);
    overflow_before = value;
    unread_max = 0;
    fork
      send_chirp(MAY_DROP, 1'b1, 40);
      begin
        wait (filling_count == 60);
        dsp_stop = 1'b1;
        #3000;
        dsp_stop = 1'b0;
      end
    join
    send_chirp(MUST_BIN, 1'b1, 40);
    send_chirp(MUST_BIN, 1'b1, 40);
    if (unread_max != WORDS)
      fail($sformatf("the FIFO held at most %0d words in a 3 us clk_dsp stop", unread_max));
    finish_scenario($sformatf("FIFO overflow after %0d words", unread_max), 2, 1, binned_mark, dropped_mark);
    fetch(12'h000, value);
    if (value != overflow_before + 1)
      fail($sformatf("overflow_chirps is %0d, expected %0d", value, overflow_before + 1));
    dc_churn   = 1'b0;
    idle_noise = 1'b0;

    // The longest clk_dsp stop in the middle of a chirp, 17 ADC periods (850 ns at 20 MSPS, 680 ns at
    // 25 MSPS), loses nothing; one period more loses a sample. Random phase, gate open or closed.
    mark();
    fetch(12'h000, value);
    overflow_before = value;
    for (int trial = 0; trial < 8; trial++) begin
      bit  losing;
      int  stop_sample;
      real hold_ns;
      losing      = trial[0];
      stop_sample = $urandom_range(150, 40);
      hold_ns     = (WORDS - (losing ? 2 : 3)) * adc_period;
      gate_enable = 1'($urandom_range(1));
      fork
        send_chirp(losing ? MAY_DROP : MUST_BIN, 1'b1, 40);
        begin
          wait (filling_count == stop_sample);
          #($urandom_range(int'(adc_period * 1000.0), 0) / 1000.0);
          hold_dsp(hold_ns);
        end
      join
    end
    gate_enable = 1'b1;
    send_chirp(MUST_BIN, 1'b1, 40);
    fetch(12'h000, value);
    if (value != overflow_before + 4)
      fail($sformatf("%0d chirps lost to overflow in the longest stops, expected 4", value - overflow_before));
    finish_scenario($sformatf("clk_dsp stops of %0.0f ns and %0.0f ns", (WORDS - 3) * adc_period,
                              (WORDS - 2) * adc_period), 5, 4, binned_mark, dropped_mark);

    // First samples after the gate has closed with the FIFO empty, at 16 phases of clk_adc against
    // clk_dsp, the edges coinciding included
    mark();
    for (int phase = 0; phase < 16; phase++)
      gap_trial(phase * dsp_period / 16.0);
    finish_scenario($sformatf("first sample after a gap at 16 phases, edge %0d to %0d",
                              gap_edges_min, gap_edges_max), 16, 0, binned_mark, dropped_mark);

    // no event for a chirp, then measurement off
    mark();
    send_chirp(MUST_DROP, 1'b0, 40);
    send_chirp(MUST_BIN, 1'b1, 40);
    adc_gap(10);
    measure_enable = 1'b0;
    send_chirp(SKIPPED, 1'b1, 40);
    adc_gap(10);
    measure_enable = 1'b1;
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("missing event and measurement off", 2, 1, binned_mark, dropped_mark);

    // an event sent again with the same sequence number, or with sequence number 0, is not new
    mark();
    send_chirp(MUST_BIN, 1'b1, 40);
    adc_gap(10);
    wait (!event_request);
    event_next    = sent_event_last;
    event_request = 1'b1;
    wait (!event_request);
    send_chirp(MUST_DROP, 1'b0, 40);
    adc_gap(10);
    event_next    = '0;
    event_request = 1'b1;
    wait (!event_request);
    send_chirp(MUST_DROP, 1'b0, 40);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("repeated event and sequence number 0", 2, 2, binned_mark, dropped_mark);

    // binning held back: the third chirp finds no free half
    mark();
    sums_hold = 1'b1;
    send_chirp(MUST_BIN, 1'b1, 40);
    send_chirp(MUST_BIN, 1'b1, 40);
    send_chirp(MUST_DROP, 1'b1, 40);
    adc_gap(100);
    sums_hold = 1'b0;
    settle(100);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("binning held, no free half", 3, 1, binned_mark, dropped_mark);

    cut_scenarios();
    near_start_scenarios();
    stop_start_scenarios();

    // clk_dsp soft reset while clk_adc is stopped in the gap, then a full chirp
    mark();
    send_chirp(MUST_BIN, 1'b1, 40);
    settle(50);
    adc_stop = 1'b1;
    soft_reset_dsp = 1'b1;
    wait (!rst_dsp_n);
    #200;
    soft_reset_dsp = 1'b0;
    wait (rst_dsp_region_n[0]);
    #500;
    adc_stop = 1'b0;
    send_chirp(MUST_BIN, 1'b1, 2);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("clk_dsp reset with clk_adc stopped", 2, 0, 0, 0);

    // clk_dsp soft reset in the middle of a chirp
    fork
      send_chirp(MAY_DROP, 1'b1, 40);
      begin
        wait (filling_count == 128);
        soft_reset_dsp = 1'b1;
        wait (!rst_dsp_n);
        soft_reset_dsp = 1'b0;
      end
    join
    mark();
    send_chirp(MUST_BIN, 1'b1, 40);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("clk_dsp reset in a chirp", 2, 0, binned_mark, dropped_mark);

    // clk_dsp soft reset just after a chirp starts
    fork
      send_chirp(MAY_DROP, 1'b1, 40);
      begin
        wait (filling_count == 3);
        soft_reset_dsp = 1'b1;
        wait (!rst_dsp_n);
        soft_reset_dsp = 1'b0;
      end
    join
    mark();
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("clk_dsp reset at a chirp start", 1, 0, binned_mark, dropped_mark);

    record_scenarios();


    // clk_adc soft reset just after a chirp starts, clk_dsp stopped
    mark();
    fork
      send_chirp(MAY_DROP, 1'b1, 40);
      begin
        wait (filling_count == 2);
        dsp_stop = 1'b1;
        wait (filling_count == 6);
        soft_reset_adc = 1'b1;
        wait (!rst_adc_n);
        soft_reset_adc = 1'b0;
        #1500;
        dsp_stop = 1'b0;
      end
    join
    send_chirp(MUST_BIN, 1'b1, 60);
    finish_scenario("clk_adc reset at a chirp start, clk_dsp stopped", 1, -1, binned_mark, dropped_mark);

    // clk_adc soft reset in the middle of a chirp; the rest of it is not taken
    mark();
    fork
      send_chirp(MAY_DROP, 1'b1, 40);
      begin
        wait (filling_count == 100);
        soft_reset_adc = 1'b1;
        wait (!rst_adc_n);
        soft_reset_adc = 1'b0;
      end
    join
    send_chirp(MUST_BIN, 1'b1, 60);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("clk_adc reset in a chirp", 2, 1, binned_mark, dropped_mark);

    // clk_adc soft reset while clk_dsp is stopped
    mark();
    send_chirp(MUST_BIN, 1'b1, 40);
    settle(50);
    dsp_stop = 1'b1;
    soft_reset_adc = 1'b1;
    wait (!rst_adc_n);
    #300;
    soft_reset_adc = 1'b0;
    #2000;
    dsp_stop = 1'b0;
    send_chirp(MUST_BIN, 1'b1, 60);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("clk_adc reset with clk_dsp stopped", 3, 0, binned_mark, dropped_mark);

    // two clk_adc resets at random spacings while the read half is busy, then a whole chirp
    mark();
    skew_on = 1'b1;
    for (int trial = 1; trial <= trials; trial++) begin
      fork
        send_chirp(MAY_DROP, 1'b1, 40);
        begin
          #($urandom_range(14000, 0));
          adc_reset_busy();
          #($urandom_range(2000, 0));
          adc_reset_busy();
        end
      join
      fork
        wait (!dsp_stop && adc_ready);
        #100000;
      join_any
      disable fork;
      if (!adc_ready)
        fail("the write half was not ready 100 us after the second reset");
      send_chirp(MUST_BIN, 1'b1, $urandom_range(40, 1));

      // Let the read half take this chirp's last words first, or a stop and reset at the start of the
      // next trial would discard them as specified.
      while (unread_words() != 0)
        @(posedge clk_dsp);
      if (trial % 10 == 0)
        $display("fifo_tb: %0d of %0d reset trials, %0d errors, %0d words discarded", trial, trials, errors,
                 words_discarded);
    end
    skew_on = 1'b0;
    finish_scenario($sformatf("clk_adc resets in %0d trials, ready by edge %0d", trials, ready_edges_max), -1,
                    -1, binned_mark, dropped_mark);

    // A clk_adc reset with all 20 words unread and clk_dsp held until the reset ends: the read half
    // pops up to three of them before it sees the request and discards the rest, and the write half is
    // still ready by edge READY_EDGES.
    mark();
    skew_on = 1'b1;
    ready_edges_max = 0;
    discarded_min = WORDS;
    for (int trial = 0; trial < 4; trial++) begin
      int discarded_before;
      int popped_before;
      discarded_before = words_discarded;
      popped_before    = stale_pops;
      fork
        send_chirp(MAY_DROP, 1'b1, 40);
        begin
          wait (filling_count == 20);
          dsp_stop = 1'b1;
          while (unread_words() != WORDS)
            @(posedge clk_adc);
          #($urandom_range(int'(adc_period * 1000.0), 0) / 1000.0);
          soft_reset_adc = 1'b1;
          wait (!rst_adc_n);
          #($urandom_range(300, 60));
          soft_reset_adc = 1'b0;
          wait (rst_adc_n);
          #0.5;
          dsp_stop = 1'b0;
        end
      join
      wait (adc_ready);
      @(posedge clk_adc);
      #1;
      if (words_discarded - discarded_before + stale_pops - popped_before != WORDS)
        fail($sformatf("%0d words discarded and %0d popped after a reset with a full FIFO",
                       words_discarded - discarded_before, stale_pops - popped_before));
      discarded_min = (words_discarded - discarded_before < discarded_min) ? words_discarded - discarded_before
                                                                            : discarded_min;
      send_chirp(MUST_BIN, 1'b1, 40);
    end
    skew_on = 1'b0;
    finish_scenario($sformatf("clk_adc reset, %0d or more discarded, ready by edge %0d", discarded_min,
                              ready_edges_max), 4, 4,
                    binned_mark, dropped_mark);

    // rst_n in the middle of a chirp; the rest of it is not taken
    fork
      send_chirp(MAY_DROP, 1'b1, 40);
      begin
        wait (filling_count == 50);
        #3;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
      end
    join
    send_chirp(MUST_BIN, 1'b1, 60);
    send_chirp(MUST_BIN, 1'b1, 40);
    finish_scenario("rst_n in a chirp", 2, 0, 0, 0);

    // fetch window
    fetch(12'h001, value);
    if (value !== 32'(16'(words_written)))
      fail($sformatf("samples accepted %0d, expected %0d", value, words_written));
    for (int channel = 0; channel < 2*RECEIVERS; channel++) begin
      fetch(12'h010 + 12'(channel), value);
      if (value !== 32'(signed'(12'(dc_acc[channel] >>> 8))))
        fail($sformatf("DC level of channel %0d: %h, expected %h", channel, value,
                       32'(signed'(12'(dc_acc[channel] >>> 8)))));
    end
    fetch(12'h0A5, value);
    if (value !== 32'hDEAD_00A5)
      fail($sformatf("unmapped address read %h", value));
    if (errors == errors_reported)
      checks_passed++;
    else
      checks_failed++;
    $display("fifo_tb: %-48s %s", "fetch window", errors == errors_reported ? "passed" : "FAILED");
    errors_reported = errors;

    // both pointers through several laps of the 40 codes
    if (write_laps < 3 || read_laps < 3)
      fail($sformatf("the pointers made %0d and %0d laps, expected 3 or more", write_laps, read_laps));
    if (errors == errors_reported)
      checks_passed++;
    else
      checks_failed++;
    $display("fifo_tb: %-48s %s", $sformatf("pointer codes, %0d and %0d laps", write_laps, read_laps),
             errors == errors_reported ? "passed" : "FAILED");
    errors_reported = errors;

    // the read slot through pops, discard steps and both kinds of reset
    if (slot_pops == 0 || slot_discard_steps == 0 || slot_soft_reset_cycles == 0 || slot_por_cycles == 0)
      fail("the read slot was not checked through pops, discard steps, clk_dsp resets and rst_n");
    if (errors == errors_reported)
      checks_passed++;
    else
      checks_failed++;
`ifdef SLOT_DECODE
    $display("fifo_tb: %-48s %s", "read slot (decoded) at every clk_dsp cycle", errors == errors_reported ? "passed" : "FAILED");
`else
    $display("fifo_tb: %-48s %s", "read-slot register at every clk_dsp cycle", errors == errors_reported ? "passed" : "FAILED");
`endif
    $display("fifo_tb: read slot checked at %0d cycles: %0d pops, %0d discard steps, %0d cycles in clk_dsp resets, %0d in rst_n",
             slot_cycles, slot_pops, slot_discard_steps, slot_soft_reset_cycles, slot_por_cycles);
    errors_reported = errors;

    $display("fifo_tb: %0d code changes, %0d of them of more than one bit, and %0d synchronized values checked",
             code_changes, wide_changes, sync_values);
    $display("fifo_tb: %0d FIFO words, %0d DC steps and %0d DC fetches checked, FIFO full at %0d clk_adc edges",
             words_checked, dc_steps, fetches_checked, full_edges);
    $display("fifo_tb: ready by edge %0d after rst_n", por_edges_max);
    $display("fifo_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
