// Estimator and fit unit testbench

`timescale 1ns / 1ps

module qec_estfit_tb;
  import qec_pkg::*;

  localparam int PAIRS = 4 * SEGMENTS;
  localparam longint CHIRP_CYCLES = 4 * CHIRP_SAMPLES;
  localparam longint FFT_DELAY = 40;
  localparam int MEMORY_LATENCY = 3;
  localparam int MAX_ERRORS = 20;
  localparam longint FIRST_READ_LIMIT = 8;
  localparam longint READ_SPACING_LIMIT = 12;
  localparam longint FIT_LIMIT = 1000;
  localparam int WAIT_LIMIT = 20000;

  // expected event kinds
  localparam int SUM_WRITE = 1;
  localparam int ROUND_DONE = 2;
  localparam int TABLE_WRITE = 3;
  localparam int COMMIT = 4;
  localparam int FETCH_DATA = 5;
  localparam int SUM_WRITE_IF_BEFORE_FALL = 6;

  typedef struct {
    longint first;
    longint second;
    longint third;
  } event_t;

  typedef struct {
    longint cycle;
    int tone_re;
    int tone_im;
    int image_re;
    int image_im;
    logic [TAG_WIDTH-1:0] tag;
    bit cut;
  } pair_t;

  logic                  clk;
  logic                  rst_n;
  logic                  bin_start;
  logic                  bin_cut;
  logic                  fft_valid;
  logic [TAG_WIDTH-1:0]  fft_tag;
  logic signed [16:0]    tone_re;
  logic signed [16:0]    tone_im;
  logic signed [16:0]    image_re;
  logic signed [16:0]    image_im;
  dsp_config_t           config_value;
  logic                  phase_en;
  logic                  phase_we;
  logic [8:0]            phase_addr;
  logic [31:0]           phase_wdata;
  logic [31:0]           phase_rdata;
  logic                  gain_en;
  logic                  gain_we;
  logic [8:0]            gain_addr;
  logic [31:0]           gain_wdata;
  logic [31:0]           gain_rdata;
  logic                  fit_read_request;
  logic                  sum_read_request;
  logic [8:0]            sum_read_address;
  logic                  sum_read_accept;
  logic                  sum_read_valid;
  logic [31:0]           sum_read_phase;
  logic [31:0]           sum_read_gain;
  logic                  round_done;
  logic                  fit_round_done;
  logic [2:0]            round_profile;
  logic                  round_bank;
  logic                  round_applied;
  logic [4:0]            round_chirps;
  logic                  sums_hold;
  logic                  estimator_busy;
  logic                  table_en;
  logic                  table_we;
  logic [7:0]            table_addr;
  logic [31:0]           table_wdata;
  logic [31:0]           table_rdata;
  commit_t               commit_value;
  chirp_event_t          ramp_event;
  logic                  fetch_request;
  logic [11:0]           fetch_address;
  logic                  fetch_done;
  logic [31:0]           fetch_data;
  logic [15:0]           chirps_binned;
  logic [15:0]           chirps_dropped;
  logic [15:0]           chirp_cycles;
  logic                  fit_busy;

  qec_estimator u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .measure_enable   (config_value.measure_enable),
    .bin_start        (bin_start),
    .bin_cut          (bin_cut),
    .fft_valid        (fft_valid),
    .fft_tag          (fft_tag),
    .tone_re          (tone_re),
    .tone_im          (tone_im),
    .image_re         (image_re),
    .image_im         (image_im),
    .average_chirps   (config_value.average_chirps),
    .phase_en         (phase_en),
    .phase_we         (phase_we),
    .phase_addr       (phase_addr),
    .phase_wdata      (phase_wdata),
    .phase_rdata      (phase_rdata),
    .gain_en          (gain_en),
    .gain_we          (gain_we),
    .gain_addr        (gain_addr),
    .gain_wdata       (gain_wdata),
    .gain_rdata       (gain_rdata),
    .sum_read_request (sum_read_request),
    .sum_read_address (sum_read_address),
    .sum_read_accept  (sum_read_accept),
    .sum_read_valid   (sum_read_valid),
    .sum_read_phase   (sum_read_phase),
    .sum_read_gain    (sum_read_gain),
    .round_done       (round_done),
    .round_profile    (round_profile),
    .round_bank       (round_bank),
    .round_applied    (round_applied),
    .round_chirps     (round_chirps),
    .sums_hold        (sums_hold),
    .busy             (estimator_busy),
    .scan_en          (1'b0)
  );

  qec_fit u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_value     (config_value),
    .round_done       (fit_round_done),
    .round_profile    (round_profile),
    .round_bank       (round_bank),
    .round_applied    (round_applied),
    .round_chirps     (round_chirps),
    .sum_read_request (fit_read_request),
    .sum_read_address (sum_read_address),
    .sum_read_accept  (sum_read_accept),
    .sum_read_valid   (sum_read_valid),
    .sum_read_phase   (sum_read_phase),
    .sum_read_gain    (sum_read_gain),
    .table_en         (table_en),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata),
    .commit_value     (commit_value),
    .ramp_event       (ramp_event),
    .fetch_request    (fetch_request),
    .fetch_address    (fetch_address),
    .fetch_done       (fetch_done),
    .fetch_data       (fetch_data),
    .chirps_binned    (chirps_binned),
    .chirps_dropped   (chirps_dropped),
    .chirp_cycles     (chirp_cycles),
    .busy             (fit_busy),
    .scan_en          (1'b0)
  );

  longint cycle;
  int errors;

  // bad-input runs: hold the fit's reads back for stall_reads cycles, end a second round collide cycles after one,
  // or hold sample_rate at 0
  int stall_reads;
  int collide;
  int rate_stuck;
  longint last_round_done;

  assign sum_read_request = fit_read_request & !(stall_reads != 0 && cycle - last_round_done < longint'(stall_reads));
  assign fit_round_done = round_done | (collide != 0 && fit_busy && cycle - last_round_done == longint'(collide));

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // sum macros and table port 0: request in cycle c, data in cycle c+3
  logic [31:0] phase_memory [512];
  logic [31:0] gain_memory [512];
  logic [31:0] table_memory [256];
  logic [31:0] phase_pipe [MEMORY_LATENCY-1];
  logic [31:0] gain_pipe [MEMORY_LATENCY-1];
  logic [31:0] table_pipe [MEMORY_LATENCY-1];
  logic [MEMORY_LATENCY-2:0] sum_read_pipe;
  logic [MEMORY_LATENCY-2:0] table_read_pipe;

  always @(posedge clk) begin
    if (phase_en & phase_we) begin
      phase_memory[phase_addr] <= phase_wdata;
    end
    if (gain_en & gain_we) begin
      gain_memory[gain_addr] <= gain_wdata;
    end
    if (table_en & table_we) begin
      table_memory[table_addr] <= table_wdata;
    end
    phase_pipe[0] <= phase_memory[phase_addr];
    gain_pipe[0] <= gain_memory[gain_addr];
    table_pipe[0] <= table_memory[table_addr];
    sum_read_pipe[0] <= phase_en & !phase_we;
    table_read_pipe[0] <= table_en & !table_we;
    for (int index = 1; index < MEMORY_LATENCY - 1; index++) begin
      phase_pipe[index] <= phase_pipe[index-1];
      gain_pipe[index] <= gain_pipe[index-1];
      table_pipe[index] <= table_pipe[index-1];
      sum_read_pipe[index] <= sum_read_pipe[index-1];
      table_read_pipe[index] <= table_read_pipe[index-1];
    end
    if (sum_read_pipe[MEMORY_LATENCY-2]) begin
      phase_rdata <= phase_pipe[MEMORY_LATENCY-2];
      gain_rdata <= gain_pipe[MEMORY_LATENCY-2];
    end
    if (table_read_pipe[MEMORY_LATENCY-2]) begin
      table_rdata <= table_pipe[MEMORY_LATENCY-2];
    end
  end

  // expected events by kind; a sum write of a chirp binned when measure_enable falls happens only if its
  // pair reached the sums before the fall
  event_t sum_events [$];
  bit sum_optional [$];
  event_t round_events [$];
  event_t table_events [$];
  event_t commit_events [$];
  event_t fetch_events [$];
  pair_t schedule [$];
  longint pair_cycles [$];
  commit_t last_commit;
  longint round_cycle;
  longint first_request_cycle;
  longint last_accept_cycle;
  int reads_seen;
  int fits_seen;
  int sum_writes;
  int table_writes;
  int fetches_checked;
  int background_fetches;
  longint latency_min;
  longint latency_max;
  longint fit_max;
  longint first_read_max;
  longint spacing_max;
  logic fetch_waiting;
  logic background_waiting;
  int reset_kind;
  int reset_count;
  logic reset_now;
  int writes_abandoned;
  int writes_before_fall;
  int falls;
  int cuts;
  int cut_pairs;
  longint fall_offset;
  longint fall_length;
  longint fall_cycle;
  longint rise_cycle;
  logic [31:0] background_value;

  function automatic void check_event(ref event_t events [$], input longint first, input longint second,
                                      input longint third, input string name);
    event_t head;
    if (events.size() == 0) begin
      fail($sformatf("unexpected %s %0h %0h %0h", name, first, second, third));
      return;
    end
    head = events.pop_front();
    if (head.first != first || head.second != second || head.third != third) begin
      fail($sformatf("%s %0h %0h %0h, expected %0h %0h %0h", name, first, second, third,
                     head.first, head.second, head.third));
    end
  endfunction

  // check outputs at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({phase_en, phase_we, phase_addr, gain_en, gain_we, gain_addr, sum_read_request, sum_read_accept,
                      sum_read_valid, round_done, sums_hold, estimator_busy, table_en, table_we, table_addr,
                      commit_value, fetch_done, fit_busy})) begin
        fail("unknown control output");
      end
      if (phase_en != gain_en || phase_we != gain_we || phase_addr != gain_addr) begin
        fail("phase and gain macro ports differ");
      end
      if (phase_en & phase_we) begin
        // skip the writes that an abandoned chirp did not make, with their pairs
        while (sum_optional.size() != 0 && sum_optional[0] &&
               (sum_events[0].first != longint'(phase_addr) || sum_events[0].second != longint'(phase_wdata) ||
                sum_events[0].third != longint'(gain_wdata))) begin
          void'(sum_events.pop_front());
          void'(sum_optional.pop_front());
          void'(pair_cycles.pop_front());
          writes_abandoned++;
        end
        if (sum_optional.size() != 0 && sum_optional[0]) begin
          writes_before_fall++;
        end
        check_event(sum_events, longint'(phase_addr), longint'(phase_wdata), longint'(gain_wdata), "sum write");
        void'(sum_optional.pop_front());
        sum_writes++;
        if (reset_kind == 1) begin
          reset_count--;
          reset_now = (reset_count == 0);
        end
        if (pair_cycles.size() == 0) begin
          fail("sum write without a pair");
        end else begin
          longint latency;
          latency = cycle - pair_cycles.pop_front();
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
        end
      end
      // the pairs of a chirp binned cut write nothing
      if (fft_valid && !fft_cut) begin
        pair_cycles.push_back(cycle);
      end
      if (fft_valid && fft_cut) begin
        cut_pairs++;
      end

      // Once the estimator is idle, pairs still waiting are those of an abandoned chirp that never wrote.
      if (!estimator_busy && pair_cycles.size() != 0) begin
        int leading;
        leading = 0;
        while (leading < sum_optional.size() && sum_optional[leading]) begin
          leading++;
        end
        if (leading >= pair_cycles.size()) begin
          writes_abandoned += pair_cycles.size();
          repeat (pair_cycles.size()) begin
            void'(sum_events.pop_front());
            void'(sum_optional.pop_front());
          end
          pair_cycles.delete();
        end
      end
      if (pair_cycles.size() != 0 && !estimator_busy) begin
        fail("estimator idle with a pair in flight");
      end

      // round and fit timing
      if (round_done) begin
        check_event(round_events, longint'(round_profile), longint'(round_bank),
                    longint'({round_applied, round_chirps}), "round_done");
        round_cycle = cycle;
        last_round_done = cycle;
        first_request_cycle = -1;
        reads_seen = 0;
        if (!sums_hold) begin
          fail("sums_hold low with round_done");
        end
      end
      if (fit_read_request && first_request_cycle < 0 && round_cycle >= 0) begin
        first_request_cycle = cycle;
        if (stall_reads == 0 && cycle - round_cycle > FIRST_READ_LIMIT) begin
          fail($sformatf("first sum read %0d cycles after round_done", cycle - round_cycle));
        end
        first_read_max = (cycle - round_cycle > first_read_max) ? cycle - round_cycle : first_read_max;
      end
      if (sum_read_accept) begin
        if (reads_seen > 0 && reads_seen < PAIRS) begin
          spacing_max = (cycle - last_accept_cycle > spacing_max) ? cycle - last_accept_cycle : spacing_max;
          if (stall_reads == 0 && cycle - last_accept_cycle > READ_SPACING_LIMIT) begin
            fail($sformatf("sum reads %0d cycles apart", cycle - last_accept_cycle));
          end
        end
        if (reads_seen < PAIRS && sum_read_address[8:2+SEGMENT_BITS] != (7-SEGMENT_BITS)'(round_profile)) begin
          fail($sformatf("sum read of %0h during a fit of profile %0d", sum_read_address, round_profile));
        end
        if (reads_seen < PAIRS && sum_read_address[1+SEGMENT_BITS:0] != (2+SEGMENT_BITS)'(reads_seen)) begin
          fail($sformatf("sum read of %0h out of order", sum_read_address));
        end
        last_accept_cycle = cycle;
        reads_seen++;
      end
      if (sums_hold && !round_done && sum_read_accept && reads_seen > 1) begin
        fail("sums_hold still high after the first read");
      end
      if (round_cycle >= 0 && cycle > round_cycle && cycle - round_cycle <= 2 && !fit_busy && stall_reads == 0) begin
        fail("fit idle after round_done");
      end

      if (table_en & table_we) begin
        check_event(table_events, longint'(table_addr), longint'(table_wdata), 0, "table write");
        table_writes++;
        if (reset_kind == 2) begin
          reset_count--;
          reset_now = (reset_count == 0);
        end
      end
      if (commit_value != last_commit) begin
        check_event(commit_events, longint'(commit_value.valid), longint'(commit_value.bank), 0, "commit");
        last_commit = commit_value;
      end
      if (round_cycle >= 0 && !fit_busy && cycle > round_cycle + 2) begin
        fit_max = (cycle - round_cycle > fit_max) ? cycle - round_cycle : fit_max;
        if (cycle - round_cycle > FIT_LIMIT) begin
          fail($sformatf("fit took %0d cycles", cycle - round_cycle));
        end
        fits_seen++;
        $display("cycle %0d: fit %0d of profile %0d done after %0d cycles", cycle, fits_seen, round_profile,
                 cycle - round_cycle);
        round_cycle = -1;
      end

      if (fetch_done) begin
        if (fetch_waiting) begin
          check_event(fetch_events, longint'(fetch_address), longint'(fetch_data), 0, "fetch");
          fetches_checked++;
          fetch_waiting = 1'b0;
        end else if (background_waiting) begin
          if (fetch_data != background_value) begin
            fail($sformatf("table fetch of %0h gave %0h, expected %0h", fetch_address, fetch_data, background_value));
          end
          background_fetches++;
          background_waiting = 1'b0;
        end else begin
          fail("fetch_done without a request");
        end
      end
    end
    cycle++;
  end

  // reset in mid-traffic, right after the counted write
  always @(posedge clk) begin
    #1;
    if (reset_now) begin
      $display("cycle %0d: reset with %0d pairs scheduled", cycle, schedule.size());
      reset_now = 1'b0;
      reset_kind = 0;
      rst_n = 1'b0;
      schedule.delete();
      pair_cycles.delete();
      round_cycle = -1;

      // a table fetch in flight is lost with the reset
      background_waiting = 1'b0;
      repeat (3) @(posedge clk);
      #3;
      rst_n = 1'b1;
    end
  end

  // pairs at their scheduled cycles
  logic fft_cut;

  always @(posedge clk) begin
    #1;
    fft_valid = 1'b0;
    fft_cut = 1'b0;
    tone_re = 17'($urandom);
    tone_im = 17'($urandom);
    image_re = 17'($urandom);
    image_im = 17'($urandom);
    fft_tag = TAG_WIDTH'($urandom);
    if (schedule.size() != 0 && schedule[0].cycle == cycle) begin
      pair_t pair;
      pair = schedule.pop_front();
      fft_valid = 1'b1;
      fft_cut = pair.cut;
      tone_re = 17'(pair.tone_re);
      tone_im = 17'(pair.tone_im);
      image_re = 17'(pair.image_re);
      image_im = 17'(pair.image_im);
      fft_tag = pair.tag;
    end
  end

  // measure_enable low for fall_length cycles from fall_cycle
  always @(posedge clk) begin
    #1;
    if (cycle == fall_cycle) begin
      config_value.measure_enable = 1'b0;
      falls++;
    end
    if (cycle == rise_cycle) begin
      config_value.measure_enable = 1'b1;
    end
  end

  // binning starts one cycle, pulse cleared at the next edge; bin_cut is driven with it and at random
  // in every other cycle, where it must not matter
  always @(posedge clk) begin
    #2;
    bin_start = 1'b0;
    bin_cut = 1'($urandom);
  end

  // table reads of the unused profile 7 while traffic runs
  logic background_pulse;

  initial begin
    background_pulse = 1'b0;
  end

  always @(posedge clk) begin
    #2;
    if (background_pulse) begin
      fetch_request = 1'b0;
      background_pulse = 1'b0;
    end else if (schedule.size() != 0 && !fetch_waiting && !background_waiting && ($urandom % 97) == 0) begin
      logic [7:0] address;
      address = {1'($urandom), 3'd7, 4'($urandom)};
      background_value = table_memory[address];
      background_waiting = 1'b1;
      background_pulse = 1'b1;
      fetch_address = 12'(address);
      fetch_request = 1'b1;
    end
  end

  // configuration fields: average_chirps, loop_shift, trim_gain, sample_rate, adc_delay of profiles 0 to 7
  localparam int CONFIG_FIELDS = 12;

  task automatic apply_config(input int fields [16]);
    config_value.average_chirps = 5'(fields[0]);
    config_value.loop_shift = 2'(fields[1]);
    config_value.trim_gain = 16'(fields[2]);
    config_value.sample_rate = (rate_stuck != 0) ? 1'b0 : 1'(fields[3]);
    for (int profile = 0; profile < 8; profile++) begin
      config_value.adc_delay[profile] = 12'(fields[4+profile]);
    end
  endtask

  // a configuration armed by the stimulus arrives late_delay cycles after the next round_done
  logic late_armed;
  longint late_delay;
  longint late_cycle;
  int late_values [16];
  int late_changes;

  initial begin
    late_armed = 1'b0;
    late_cycle = -1;
    late_changes = 0;
  end

  always @(posedge clk) begin
    #1;
    if (late_armed && rst_n && round_done) begin
      late_cycle = cycle + late_delay - 1;
      late_armed = 1'b0;
    end
    if (late_cycle >= 0 && cycle >= late_cycle) begin
      apply_config(late_values);
      late_changes++;
      late_cycle = -1;
    end
  end

  // wait until everything is quiet
  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      @(posedge clk);
      #3;
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "still busy %0d cycles later: %0d pairs queued, busy %b %b", waited, schedule.size(),
               estimator_busy, fit_busy);
      end
      if (rst_n && schedule.size() == 0 && pair_cycles.size() == 0 && !estimator_busy && !fit_busy &&
          !fetch_waiting && !background_waiting) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // run the stimulus file
  initial begin
    string stimulus_path;
    string expected_path;
    int stimulus_file;
    int expected_file;
    int command;
    int fields;
    int values [16];
    longint next_start;
    int offset;
    longint start;
    int chirps;
    event_t entry;
    int kind;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "stimulus.txt";
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "expected.txt";
    end
    if (!$value$plusargs("stall_reads=%d", stall_reads)) begin
      stall_reads = 0;
    end
    if (!$value$plusargs("collide=%d", collide)) begin
      collide = 0;
    end
    if (!$value$plusargs("rate_stuck=%d", rate_stuck)) begin
      rate_stuck = 0;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_path, expected_path);
    end
    while ($fscanf(expected_file, "%d %d %d %d", kind, entry.first, entry.second, entry.third) == 4) begin
      case (kind)
        SUM_WRITE: begin
          sum_events.push_back(entry);
          sum_optional.push_back(1'b0);
        end
        SUM_WRITE_IF_BEFORE_FALL: begin
          sum_events.push_back(entry);
          sum_optional.push_back(1'b1);
        end
        ROUND_DONE: round_events.push_back(entry);
        TABLE_WRITE: table_events.push_back(entry);
        COMMIT: commit_events.push_back(entry);
        FETCH_DATA: fetch_events.push_back(entry);
        default: $fatal(1, "unknown expected event %0d", kind);
      endcase
    end
    $display("points %0d, %0d sum writes, %0d rounds, %0d table writes expected, stall %0d, collide %0d",
             FFT_POINTS, sum_events.size(), round_events.size(), table_events.size(),
             stall_reads, collide);

    cycle = 0;
    errors = 0;
    round_cycle = -1;
    last_round_done = -100000;
    latency_min = 1000000;
    latency_max = 0;
    fit_max = 0;
    first_read_max = 0;
    spacing_max = 0;
    fetch_waiting = 1'b0;
    background_waiting = 1'b0;
    reset_kind = 0;
    reset_count = 0;
    reset_now = 1'b0;
    writes_abandoned = 0;
    writes_before_fall = 0;
    falls = 0;
    fall_offset = -1;
    fall_length = 0;
    fall_cycle = -1;
    rise_cycle = -1;
    bin_start = 1'b0;
    bin_cut = 1'b0;
    cuts = 0;
    cut_pairs = 0;
    last_commit = '0;
    chirps = 0;
    rst_n = 1'b0;
    fft_valid = 1'b0;
    fetch_request = 1'b0;
    fetch_address = '0;
    config_value = '0;
    config_value.measure_enable = 1'b1;
    config_value.average_chirps = 5'd8;
    config_value.trim_gain = 16'd1146;
    ramp_event = '0;
    chirps_binned = '0;
    chirps_dropped = '0;
    chirp_cycles = '0;
    repeat (3) @(posedge clk);
    #3;
    rst_n = 1'b1;
    next_start = cycle + 10;

    while ($fscanf(stimulus_file, "%d", command) == 1) begin
      case (command)
        0: begin
          for (int index = 0; index < CONFIG_FIELDS; index++) begin
            fields = $fscanf(stimulus_file, "%d", values[index]);
          end
          apply_config(values);
        end
        1: begin
          fields = $fscanf(stimulus_file, "%d %d", values[0], values[1]);
          ramp_event.state.valid = 8'(values[0]);
          ramp_event.state.bank = 8'(values[1]);
        end
        2: begin
          fields = $fscanf(stimulus_file, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]);

          // binning starts only while sums_hold is low
          while (cycle < next_start || (sums_hold && stall_reads == 0)) begin
            @(posedge clk);
            #3;
            if (cycle > next_start + longint'(WAIT_LIMIT)) begin
              $fatal(1, "sums_hold high for %0d cycles", WAIT_LIMIT);
            end
          end
          start = cycle;
          bin_start = 1'b1;
          bin_cut = 1'(values[4]);
          cuts += values[4];
          if (fall_offset >= 0) begin
            fall_cycle = start + fall_offset;
            rise_cycle = fall_cycle + fall_length;
            fall_offset = -1;
          end
          for (int receiver = 0; receiver < 4; receiver++) begin
            for (int segment = 0; segment < SEGMENTS; segment++) begin
              pair_t pair;
              fields = $fscanf(stimulus_file, "%d %d %d %d", pair.tone_re, pair.tone_im, pair.image_re,
                               pair.image_im);
              if (fields != 4) begin
                $fatal(1, "stimulus cut short in chirp %0d", chirps);
              end
              offset = FFT_POINTS * (receiver * SEGMENTS + segment);
              pair.cycle = start + FFT_DELAY + longint'(offset);
              pair.cut = 1'(values[4]);
              pair.tag = {1'(values[2]), 1'(values[1]), 3'(values[0]), 2'(receiver), SEGMENT_BITS'(segment),
                          (receiver == 3 && segment == SEGMENTS - 1)};
              schedule.push_back(pair);
            end
          end
          next_start = start + CHIRP_CYCLES + longint'(values[3]);
          chirps++;
        end
        3: begin
          fields = $fscanf(stimulus_file, "%d", values[0]);
          @(posedge clk);
          #2;
          fetch_address = 12'(values[0]);
          fetch_request = 1'b1;
          fetch_waiting = 1'b1;
          @(posedge clk);
          #2;
          fetch_request = 1'b0;
          for (int wait_cycles = 0; wait_cycles < 50 && fetch_waiting; wait_cycles++) begin
            @(posedge clk);
            #3;
          end
          if (fetch_waiting) begin
            fail($sformatf("no answer to fetch %0h", values[0]));
            fetch_waiting = 1'b0;
          end
        end
        4: begin
          wait_idle();
          next_start = cycle;
        end
        5: begin
          fields = $fscanf(stimulus_file, "%d %d", values[0], values[1]);
          table_memory[values[0]] = 32'(values[1]);
        end
        6: begin
          fields = $fscanf(stimulus_file, "%d %d %d", values[0], values[1], values[2]);
          chirps_binned = 16'(values[0]);
          chirps_dropped = 16'(values[1]);
          chirp_cycles = 16'(values[2]);
        end
        7: begin
          fields = $fscanf(stimulus_file, "%d %d", values[0], values[1]);
          reset_kind = values[0];
          reset_count = values[1];
        end
        8: begin
          fields = $fscanf(stimulus_file, "%d %d", values[0], values[1]);
          fall_offset = longint'(values[0]);
          fall_length = longint'(values[1]);
        end
        9: begin
          fields = $fscanf(stimulus_file, "%d", values[0]);
          late_delay = longint'(values[0]);
          for (int index = 0; index < CONFIG_FIELDS; index++) begin
            fields = $fscanf(stimulus_file, "%d", late_values[index]);
          end
          late_armed = 1'b1;
        end
        default: $fatal(1, "unknown command %0d", command);
      endcase
    end
    wait_idle();

    if (sum_events.size() + round_events.size() + table_events.size() + commit_events.size() +
        fetch_events.size() != 0) begin
      fail($sformatf("expected events never came: %0d sum writes, %0d rounds, %0d table writes, %0d commits, %0d fetches",
                     sum_events.size(), round_events.size(), table_events.size(), commit_events.size(),
                     fetch_events.size()));
    end
    $display("estimator latency %0d to %0d cycles from pair to sum write", latency_min, latency_max);
    $display("fit %0d cycles at most from round_done to idle", fit_max);
    $display("first sum read %0d cycles at most after round_done", first_read_max);
    $display("sum reads %0d cycles apart at most", spacing_max);
    $display("%0d chirps, %0d sum writes, %0d fits, %0d table writes, %0d fetches, %0d background fetches",
             chirps, sum_writes, fits_seen, table_writes, fetches_checked, background_fetches);
    $display("%0d falls of measure_enable, abandoned chirps wrote %0d sums and dropped %0d", falls,
             writes_before_fall, writes_abandoned);
    $display("%0d chirps binned cut, %0d of their pairs skipped", cuts, cut_pairs);
    $display("%0d configurations changed during a fit", late_changes);
    if (late_armed || late_cycle >= 0) begin
      fail("a configuration armed for a fit never arrived");
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
