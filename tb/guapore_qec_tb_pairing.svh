// Chirp-start pairing across clock stops and resets

  // Hold clk_ramp high from just after a chirp's start edge, or from just after a later edge, and run it
  // again after hold_ns, or 500 ns after the chirp's last sample when hold_ns is negative.
  int ramp_holds = '0;

  task automatic hold_ramp_after_start(input int id, input int edges_after, input real hold_ns);
    do begin
      @(posedge clk_ramp);
      #(RAMP_DRIVE_NS + 1.0);
    end while (!chirp_started[id]);
    repeat (edges_after) begin
      @(posedge clk_ramp);
      #(1.0);
    end
    ramp_run = 1'b0;
    if (hold_ns < 0.0) begin
      wait_chirp_done(id);
      #(500.0);
    end else begin
      #(hold_ns);
    end
    ramp_run = 1'b1;
    ramp_holds++;
  endtask

  // wait for a number of a chirp's samples
  task automatic wait_samples(input int id, input int samples);
    while (!chirp_done[id] && (afe_current != id || afe_index < samples))
      @(posedge clk_adc);
  endtask

  // Rule (interface, Chirps and profiles; Clock-stop requests): a sample chirp is paired with its own
  // chirp start, and never an older one, also when clk_ramp stops right after that start.
  task automatic run_rampstop();
    localparam int CHIRPS = 12;
    int profile_p;
    int profile_q;
    int profile;
    int ids [CHIRPS];
    real holds [6];
    int index;
    int edges_after;
    int holds_before;
    int dropped;
    bit request;
    bit [31:0] value;
    bit [31:0] banks;
    string stop_text;
    counters_t counts_before;
    counters_t counts_after;
    realtime limit;

    watchdog_us = 600.0;
    profile_p = 1;
    profile_q = 2;
    holds = '{4000.0, 8000.0, -1.0, 5300.0, 6700.0, -1.0};
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    model_set(1, -0.04, -0.01, 0.006, -0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profile_p), profile_word(800, 100));
    reg_write(REG_PROFILE + 16'(profile_q), profile_word(800, 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b0, 8, 0));
    wait_config();
    read_counters(counts_before);
    dropped = counts_before.dropped;
    progress($sformatf("rampstop: %0d loopback chirps, profiles %0d and %0d in turn and then %0d alone, clk_ramp stopped after each chirp start",
                       CHIRPS, profile_q, profile_p, profile_p));

    // Alternate the profiles for eight chirps, so that a chirp paired with the chirp start before its own
    // lands in the other profile's round, and then complete the round of p.
    for (index = 0; index < CHIRPS; index++) begin
      profile = (index < 8 && index % 2 == 0) ? profile_q : profile_p;
      ids[index] = loopback_chirp(profile, (profile == profile_p) ? 0 : 1, EXPECT_NEUTRAL);
    end

    for (index = 0; index < CHIRPS; index++) begin
      edges_after = index % 2;
      request = (index / 2) % 2 == 1;
      if (request != shadow_stop_request[2])
        reg_write(REG_STOP_REQUEST, request ? 32'h4 : 32'h0);
      holds_before = ramp_holds;
      fork
        hold_ramp_after_start(ids[index], edges_after, holds[index % 6]);
      join_none

      // the chirp must be taken at its first sample
      wait_samples(ids[index], 16);
      fetch_value(DOMAIN_DSP, DSP_DROPPED, value);
      stop_text = $sformatf("clk_ramp stopped after E%0d", edges_after);
      if (request)
        stop_text = {stop_text, " with STOP_REQUEST[2]"};
      if (holds[index % 6] < 0.0)
        stop_text = {stop_text, ", restarted after the last sample"};
      else
        stop_text = {stop_text, $sformatf(", restarted %0.1f us later", holds[index % 6] / 1000.0)};
      if (int'(value) != dropped) begin
        error($sformatf("rampstop: chirp %0d of profile %0d dropped at its first sample (chirps dropped %0d, expected %0d), %s",
                        index, chirp_profile[ids[index]], value, dropped, stop_text));
        dropped = int'(value);
      end
      while (ramp_holds == holds_before)
        @(posedge clk_adc);
      progress($sformatf("rampstop: chirp %0d of profile %0d, %s", index, chirp_profile[ids[index]], stop_text));
    end
    if (shadow_stop_request[2])
      reg_write(REG_STOP_REQUEST, 32'h0);

    // every chirp binned, and the round of p complete
    wait_chirps_done();
    wait_binned(counts_before.binned + CHIRPS, 30.0, counts_after);
    expect_counters("rampstop: chirps with clk_ramp stopped after their chirp starts", counts_before, counts_after,
                    CHIRPS, 0, 0, CHIRPS * SAMPLES);
    limit = chirp_last_sample_time[ids[CHIRPS - 1]] + commit_bound_us(0) * 1000.0;
    do
      fetch_value(DOMAIN_DSP, DSP_COMMITTED, value);
    while (int'(value) < counts_before.committed + 1 && $realtime < limit);
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
    if (int'(value) != counts_before.committed + 1 || !banks[profile_p] || banks[profile_q])
      error($sformatf("rampstop: fits committed %0d and banks %h after 8 chirps of profile %0d and 4 of profile %0d, expected one fit, of profile %0d alone",
                      int'(value) - counts_before.committed, banks, profile_p, profile_q, profile_p));
    else
      progress($sformatf("rampstop: round of profile %0d fitted from its own 8 chirps, profile %0d still without a fit",
                         profile_p, profile_q));
  endtask

  // Rule (interface, Chirps and profiles; plan, Resets): a clk_dsp soft reset never pairs a chirp start
  // twice, and keeps one not yet paired for the next sample chirp.
  task automatic run_dspreset();
    int profile;
    int id;
    int trial;
    int holds_before;
    bit stopped;
    bit [31:0] value;
    bit [31:0] widths [4];
    string what;
    counters_t counts_before;
    counters_t counts_after;

    watchdog_us = 400.0;
    profile = 3;
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profile), profile_word(800, 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b0, 8, 0));
    wait_config();

    // pair a first chirp
    read_counters(counts_before);
    id = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
    wait_chirp_done(id);
    wait_binned(counts_before.binned + 1, 30.0, counts_after);
    expect_counters("dspreset: first chirp", counts_before, counts_after, 1, 0, 0, SAMPLES);

    // Reset clk_dsp between a chirp start and the chirp's first sample, twice with clk_ramp stopped four
    // edges after the start and once with it running. A burst of SOFT_RESET writes, one every three
    // clk_ring cycles, sets the bit for 120 or 240 ns.
    for (trial = 0; trial < 3; trial++) begin
      stopped = trial < 2;
      widths = '{32'h1, (trial == 1) ? 32'h1 : 32'h0, 32'h0, 32'h0};
      read_counters(counts_before);
      counts_before.binned = 0;
      counts_before.dropped = 0;
      id = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
      holds_before = ramp_holds;
      if (stopped) begin
        fork
          hold_ramp_after_start(id, 4, -1.0);
        join_none
        wait (!ramp_run);
      end else begin
        while (!chirp_started[id] || int'(ramp_edges) < chirp_start_edge[id] + 4)
          @(posedge clk_ramp);
      end
      ring_write_burst(REG_SOFT_RESET, widths);
      wait_ready(DOMAIN_DSP, 1'b1, 5.0);
      fetch_value(DOMAIN_DSP, DSP_CONFIG, value);
      if (value != dsp_config_expected())
        error($sformatf("dspreset: clk_dsp configuration %h after its reset, expected %h", value, dsp_config_expected()));
      if (chirp_sampled[id])
        error("dspreset: the clk_dsp reset did not end before the chirp's first sample");
      what = $sformatf("dspreset: clk_dsp reset of %0d ns after a chirp start, clk_ramp ", (trial == 1) ? 240 : 120);
      if (stopped)
        what = {what, "stopped until after the samples"};
      else
        what = {what, "running"};
      wait_chirp_done(id);
      if (stopped)
        while (ramp_holds == holds_before)
          @(posedge clk_adc);
      wait_binned(1, 30.0, counts_after);
      expect_counters(what, counts_before, counts_after, 1, 0, 0, SAMPLES);
    end

    // Reset clk_dsp after a chirp was paired, then send a sample chirp whose chirp start falls into a
    // clk_ramp reset. It has no chirp start of its own.
    soft_reset_assert(DOMAIN_DSP);
    wait_ready(DOMAIN_DSP, 1'b0, 5.0);
    soft_reset_release(DOMAIN_DSP);
    wait_ready(DOMAIN_DSP, 1'b1, 5.0);
    read_counters(counts_before);
    soft_reset_assert(DOMAIN_RAMP);
    wait_ready(DOMAIN_RAMP, 1'b0, 5.0);
    id = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
    while (!chirp_started[id])
      @(posedge clk_ramp);
    soft_reset_release(DOMAIN_RAMP);
    wait_ready(DOMAIN_RAMP, 1'b1, 5.0);
    wait_chirp_done(id);
    #(binned_bound_us() * 1000.0);
    read_counters(counts_after);
    expect_counters("dspreset: sample chirp after a clk_dsp reset, with its chirp start lost in a clk_ramp reset",
                    counts_before, counts_after, 0, 1, 0, SAMPLES);

    // pair the next chirp
    counts_before = counts_after;
    id = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
    wait_chirp_done(id);
    wait_binned(counts_before.binned + 1, 30.0, counts_after);
    expect_counters("dspreset: next chirp", counts_before, counts_after, 1, 0, 0, SAMPLES);
  endtask

  // Stop clk_dsp over radar chirp starts and one loopback chirp start, then run the loopback chirp's round.
  task automatic dsp_stop_over_starts(input int profile, input int model, input int radar_profile,
                                      input int starts);
    int first;
    int last;
    int index;
    bit [31:0] value;
    bit [31:0] banks;
    counters_t counts_before;
    counters_t counts_after;
    realtime restart;
    realtime limit;

    wait_chirps_done();
    read_counters(counts_before);
    dsp_run = 1'b0;
    for (index = 1; index < starts; index++)
      void'(radar_chirp(radar_profile, EXPECT_NEUTRAL));
    first = loopback_chirp(profile, model, EXPECT_NEUTRAL);
    for (index = 1; index < 8; index++)
      last = loopback_chirp(profile, model, EXPECT_NEUTRAL);

    // restart clk_dsp just before the loopback chirp's first sample
    while (!chirp_started[first] || $realtime < chirp_afe_earliest[first] - 250.0)
      @(posedge clk_ramp);
    dsp_run = 1'b1;
    restart = $realtime;
    wait_chirp_done(first);
    progress($sformatf("dspstop: clk_dsp stopped over %0d chirp starts, restarted %0.0f ns before the first sample",
                       starts, chirp_first_sample_time[first] - restart));

    wait_chirp_done(last);
    wait_binned(counts_before.binned + 8, 30.0, counts_after);
    expect_counters($sformatf("dspstop: %0d chirp starts with clk_dsp stopped, then 7 more chirps", starts),
                    counts_before, counts_after, 8, 0, 0, 8 * SAMPLES);
    limit = chirp_last_sample_time[last] + commit_bound_us(0) * 1000.0;
    do
      fetch_value(DOMAIN_DSP, DSP_COMMITTED, value);
    while (int'(value) < counts_before.committed + 1 && $realtime < limit);
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
    if (int'(value) != counts_before.committed + 1 || !banks[profile])
      error($sformatf("dspstop: after %0d chirp starts with clk_dsp stopped, fits committed +%0d and banks %h, expected the round of profile %0d fitted",
                      starts, int'(value) - counts_before.committed, banks, profile));
    else
      progress($sformatf("dspstop: round of profile %0d fitted after %0d chirp starts with clk_dsp stopped", profile,
                         starts));
  endtask

  // Rule (interface, Chirps and profiles; Clock-stop requests): a loopback chirp is paired with its own
  // chirp start however many chirp starts clk_dsp was stopped over.
  task automatic run_dspstop();
    int starts [2];
    int profiles [2];
    int radar_profile;
    int trial;

    watchdog_us = 600.0;
    starts = '{15, 16};
    profiles = '{1, 4};
    radar_profile = 6;
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    model_set(1, -0.04, -0.01, 0.006, -0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profiles[0]), profile_word(800, 100));
    reg_write(REG_PROFILE + 16'(profiles[1]), profile_word(800, 100));
    reg_write(REG_PROFILE + 16'(radar_profile), profile_word(40, 80));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b0, 8, 0));
    wait_config();
    for (trial = 0; trial < 2; trial++)
      dsp_stop_over_starts(profiles[trial], trial, radar_profile, starts[trial]);
  endtask
