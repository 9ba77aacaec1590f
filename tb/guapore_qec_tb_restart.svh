// Chirp starts that clk_dsp sees late

  // last rising edge of clk_adc
  realtime adc_rise_time = 0.0;

  always @(posedge clk_adc)
    adc_rise_time = $realtime;

  // Find the clk_adc edge that takes a queued chirp's first sample, with clk_adc running. The AFE puts
  // the first word on the bus after the first edge that lets the chirp begin, and the next edge takes it.
  function automatic realtime first_sample_edge(int id);
    realtime edge_time;
    edge_time = adc_rise_time;
    do
      edge_time += adc_period_ns;
    while (edge_time + ADC_DRIVE_NS < chirp_afe_earliest[id] || edge_time < afe_last_edge_time + 2001.0);
    return edge_time + adc_period_ns;
  endfunction

  // run one round of a profile and wait for its set at the ramp
  task automatic train_profile(input int profile, input int model, input string test);
    int chirp;
    int last;
    int committed;
    int set;
    counters_t counts;

    read_counters(counts);
    for (chirp = 0; chirp < 8; chirp++)
      last = loopback_chirp(profile, model, EXPECT_NEUTRAL);
    wait_chirps_done();
    fits_after(counts.committed + 1, last, committed);
    if (committed != counts.committed + 1) begin
      error($sformatf("%s: fits committed +%0d after the first round of profile %0d, expected +1", test,
                      committed - counts.committed, profile));
      return;
    end
    wait_commit(profile, committed, 10.0, set);
    progress($sformatf("%s: profile %0d trained", test, profile));
  endtask

  // wait for the clk_dsp stop acknowledge
  task automatic wait_dsp_ack(input real limit_us, input string what);
    bit [31:0] status;
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    do
      reg_read(REG_STATUS, status);
    while (!status[4] && $realtime < limit);
    if (!status[4])
      error($sformatf("%s: STATUS %h %0.1f us after STOP_REQUEST[0] was set, no acknowledge", what, status, limit_us));
  endtask

  // Hold clk_dsp over a radar chirp's unpaired chirp start and a loopback chirp's start, let it run
  // again offset_ns after the loopback chirp's first sample, and run the loopback chirp's round.
  task automatic hold_over_first_sample(input int profile_p, input int profile_q, input bit request,
                                        input real offset_ns);
    int radar;
    int id;
    int chirp;
    int last;
    int committed;
    int set;
    int round_chirps;
    bit [31:0] banks_before;
    bit [31:0] banks;
    realtime due;
    realtime restart;
    string what;
    counters_t counts_before;
    counters_t counts_after;

    wait_chirps_done();
    read_counters(counts_before);
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks_before);

    // queue a radar chirp of q and a loopback chirp of p
    radar = chirp_new(profile_q, 1'b0, SOURCE_MODEL, 0, EXPECT_NEUTRAL);
    chirp_lead[radar] = 52;
    chirp_issue(radar);
    id = loopback_chirp(profile_p, 0, EXPECT_APPLIED);

    // hold clk_dsp once q's chirp start is in, and before p's
    if (request) begin
      while (!chirp_started[radar])
        @(posedge clk_ramp);
      #(2000.0);
      reg_write(REG_STOP_REQUEST, 32'h1);
      wait_dsp_ack(5.0, "stopfirst");
    end else begin
      while (chirp_strobe_edge[id] == 0 || int'(ramp_edges) < chirp_strobe_edge[id] + 50)
        @(posedge clk_ramp);
      #(1.0);
      dsp_run = 1'b0;
    end
    if (chirp_started[id])
      error($sformatf("stopfirst: clk_dsp held only after the chirp start of chirp %0d", id));

    // let clk_dsp run again offset_ns after the first sample
    while (!chirp_started[id])
      @(posedge clk_ramp);
    due = first_sample_edge(id);
    if (request) begin
      // The clk_ring edge that takes the payload, three edges after the call, clears the request.
      if (due + offset_ns - 3.0 * RING_PERIOD_NS > $realtime)
        #(due + offset_ns - 3.0 * RING_PERIOD_NS - $realtime);
      @(posedge clk_ring);
      #(1.0);
      restart = $realtime - 1.0 + 3.0 * RING_PERIOD_NS;
      reg_write(REG_STOP_REQUEST, 32'h0);
    end else begin
      #(due + offset_ns - $realtime);
      dsp_run = 1'b1;
      restart = $realtime;
    end
    if (!chirp_sampled[id] || chirp_first_sample_time[id] < due - 0.01 || chirp_first_sample_time[id] > due + 0.01)
      fail_now($sformatf("stopfirst: first sample of chirp %0d planned at %0.1f ns, taken at %0.1f ns", id, due,
                         chirp_first_sample_time[id]));
    if (request)
      what = $sformatf("STOP_REQUEST[0] cleared %0.1f ns after the first sample", restart - due);
    else
      what = $sformatf("clk_dsp stopped 10 clk_ramp cycles before the chirp start, restarted %0.1f ns after the first sample",
                       restart - due);
    progress($sformatf("stopfirst: chirp %0d of profile %0d after an unpaired chirp start of profile %0d, %s", id,
                       profile_p, profile_q, what));

    // seven more chirps with every clock running
    for (chirp = 1; chirp < 8; chirp++)
      last = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
    wait_chirps_done();
    wait_binned(counts_before.binned + 8, 30.0, counts_after);
    expect_counters($sformatf("stopfirst: %s, and 7 more chirps", what), counts_before, counts_after, 8, 0, 0,
                    8 * SAMPLES);
    round_chirps = 8;
    fits_after(counts_before.committed + 1, last, committed);
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
    if (committed != counts_before.committed + 1 || banks[8 + profile_p] == banks_before[8 + profile_p]
        || banks[profile_q]) begin
      error($sformatf("stopfirst: %s: fits committed +%0d and banks %h after 8 chirps of profile %0d (banks %h before), expected one fit, of profile %0d alone; the first chirp was not counted in its round",
                      what, committed - counts_before.committed, banks, profile_p, banks_before, profile_p));

      // complete the round, so that the next case starts a round of its own
      last = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
      wait_chirps_done();
      round_chirps++;
      fits_after(committed + 1, last, committed);
    end
    if (committed > counts_before.committed) begin
      wait_commit(profile_p, committed, 10.0, set);
      if (round_chirps == 8)
        progress($sformatf("stopfirst: round of profile %0d fitted after its 8 chirps", profile_p));
    end
  endtask

  // Rule (interface, Chirps and profiles; Clock-stop requests): a sample chirp is paired with the latest
  // chirp start before it, also when clk_dsp takes that chirp start and the first sample after one stop.
  task automatic run_stopfirst();
    localparam int OFFSETS = 4;
    real offsets [OFFSETS];
    int profile_p;
    int profile_q;
    int trial;

    watchdog_us = 2500.0;
    profile_p = 1;
    profile_q = 2;
    offsets = '{20.0, 140.0, 260.0, 360.0};
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profile_p), profile_word(800, 100));
    reg_write(REG_PROFILE + 16'(profile_q), profile_word(800, 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();
    train_profile(profile_p, 0, "stopfirst");
    for (trial = 0; trial < 2 * OFFSETS; trial++)
      hold_over_first_sample(profile_p, profile_q, trial >= OFFSETS, offsets[trial % OFFSETS]);
  endtask

  // Rule (interface, Chirps and profiles): a chirp cut by a clk_ramp reset before its binning counts in
  // no round, also when clk_dsp first sees the cut with the next chirp start.
  task automatic run_cutnext();
    int profile_p;
    int profile_q;
    int id;
    int radar;
    int chirp;
    int last;
    int committed;
    int set;
    int landed;
    int stop_edge;
    int restart_edge;
    bit [31:0] value;
    realtime call;
    realtime stop_time;
    realtime restart;
    counters_t counts_before;
    counters_t counts_after;

    watchdog_us = 700.0;
    profile_p = 3;
    profile_q = 6;
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profile_p), profile_word(800, 100));
    reg_write(REG_PROFILE + 16'(profile_q), profile_word(800, 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();
    train_profile(profile_p, 0, "cutnext");

    // start a trimmed chirp of p
    read_counters(counts_before);
    id = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
    wait_samples(id, 100);
    radar = chirp_new(profile_q, 1'b0, SOURCE_MODEL, 0, EXPECT_NEUTRAL);
    chirp_no_strobe[radar] = 1'b1;

    // The burst sets SOFT_RESET[2] at the third clk_ring edge after the call and clears it at the sixth.
    // The reset asserts four clk_ramp edges after the first payload, so clk_dsp stops 20 ns before that
    // payload. The chirp start of q comes at the sixth clk_ramp edge after the second payload, two edges
    // after the reset ends.
    @(posedge clk_ring);
    #(1.0);
    call = $realtime - 1.0;
    fork
      ring_write_burst(REG_SOFT_RESET, '{32'h4, 32'h0, 32'h0, 32'h0});
      begin
        #(call + 3.0 * RING_PERIOD_NS - 20.0 - $realtime);
        dsp_run = 1'b0;
        stop_time = $realtime;
        stop_edge = int'(ramp_edges);
        #(call + 6.0 * RING_PERIOD_NS - $realtime);
        repeat (5)
          @(posedge clk_ramp);
        #(RAMP_DRIVE_NS);
        chirp_strobe_edge[radar] = -1;
        chirp_length[radar] = profile_length(profile_q);
        chirp_delay[radar] = profile_delay(profile_q);
        chirp_gain[radar] = int'(shadow_trim_gain[15:0]);
        drive_chirp_start(radar);
        #(5.0);
        dsp_run = 1'b1;
        restart = $realtime;
        restart_edge = int'(ramp_edges);
      end
    join

    // check where the reset and the chirp start fell
    wait_ready(DOMAIN_RAMP, 1'b1, 5.0);
    wait_config();
    fetch_value(DOMAIN_RAMP, RAMP_STARTED, value);
    if (value != 32'd1)
      error($sformatf("cutnext: clk_ramp counts %0d chirp starts since its reset, expected the one of profile %0d",
                      value, profile_q));
    landed = neutral_from(chirp_start_edge[id] + 3, chirp_start_edge[radar]);
    if (landed <= stop_edge || chirp_start_edge[radar] > restart_edge)
      error($sformatf("cutnext: codes neutral from clk_ramp edge %0d and chirp start at edge %0d, with clk_dsp stopped from edge %0d to %0d",
                      landed, chirp_start_edge[radar], stop_edge, restart_edge));
    if (landed > 0)
      chirp_cut_edge[id] = landed;
    progress($sformatf("cutnext: clk_dsp stopped %0.0f ns from sample %0d of chirp %0d, over a clk_ramp reset at E%0d and a chirp start of profile %0d at E%0d",
                       restart - stop_time, int'((stop_time - chirp_first_sample_time[id]) / adc_period_ns),
                       id, landed - chirp_start_edge[id], profile_q, chirp_start_edge[radar] - chirp_start_edge[id]));

    // the cut chirp is binned
    wait_chirp_done(id);
    wait_binned(counts_before.binned + 1, binned_bound_us(), counts_after);
    expect_counters("cutnext: chirp cut by a clk_ramp reset", counts_before, counts_after, 1, 0, 0, SAMPLES);

    // seven more chirps make no round with the cut one
    for (chirp = 0; chirp < 7; chirp++)
      last = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
    wait_chirps_done();
    fits_after(counts_before.committed + 1, last, committed);
    if (committed > counts_before.committed) begin
      error($sformatf("cutnext: fit of profile %0d after the cut chirp and 7 more; the cut chirp was counted in the round",
                      profile_p));
      wait_commit(profile_p, committed, 10.0, set);
      return;
    end
    progress("cutnext: no fit after the cut chirp and 7 more");

    // the eighth completes the round
    last = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
    wait_chirps_done();
    fits_after(counts_before.committed + 1, last, committed);
    if (committed <= counts_before.committed) begin
      error($sformatf("cutnext: no fit of profile %0d after the 8th chirp that followed the cut chirp", profile_p));
    end else begin
      wait_commit(profile_p, committed, 10.0, set);
      progress($sformatf("cutnext: round of profile %0d fitted from the 8 chirps after the cut chirp", profile_p));
    end
    read_counters(counts_after);
    expect_counters("cutnext: cut chirp and the round after it", counts_before, counts_after, 9, 0, 0,
                    9 * SAMPLES);
  endtask

  // Hold clk_dsp from 200 ns before a loopback chirp's start edge until stop_ns after the clk_adc edge that
  // takes its first sample, less some quarters of the clk_adc period. The restart comes a few picoseconds
  // early, so that it stays inside stop_ns and off the clk_adc edge.
  task automatic cross_stop_over_start(input int id, input int quarters, input real stop_ns, output string what);
    realtime stop_time;
    realtime due;
    realtime restart;

    // stop ten clk_ramp edges before the chirp-start edge
    do begin
      @(posedge clk_ramp);
      #(1.0);
    end while (chirp_strobe_edge[id] <= 0 || int'(ramp_edges) < chirp_strobe_edge[id] + chirp_lead[id] - 10);
    dsp_run = 1'b0;
    stop_time = $realtime;
    if (chirp_started[id])
      fail_now($sformatf("stopcross: clk_dsp held only after the chirp start of chirp %0d", id));

    // restart from the first sample
    while (!chirp_started[id])
      @(posedge clk_ramp);
    due = first_sample_edge(id);
    restart = due + stop_ns - quarters * adc_period_ns / 4.0 - DSP_SKEW_NS;
    #(restart - $realtime);
    dsp_run = 1'b1;
    if (!chirp_sampled[id] || chirp_first_sample_time[id] < due - 0.01 || chirp_first_sample_time[id] > due + 0.01)
      fail_now($sformatf("stopcross: first sample of chirp %0d planned at %0.1f ns, taken at %0.1f ns", id, due,
                         chirp_first_sample_time[id]));
    what = $sformatf("chirp %0d, clk_dsp stopped %0.0f ns before its chirp start and restarted %0.2f ns after its first sample (%0d/4 clk_adc period short of %0.0f ns)",
                     id, chirp_start_time[id] - stop_time, restart - due, quarters, stop_ns);
  endtask

  // Hold clk_dsp for stop_ns after a loopback chirp's sample, at a phase of clk_adc, and sample a radar
  // chirp start of q with no strobe during the stop. That start ends the loopback chirp's codes.
  task automatic cross_stop_in_chirp(input int id, input int profile_q, input int phase, input real stop_ns,
                                     output string what);
    int radar;
    int sample;
    realtime stop_time;
    realtime earliest;

    radar = chirp_new(profile_q, 1'b0, SOURCE_MODEL, 0, EXPECT_NEUTRAL);
    chirp_no_strobe[radar] = 1'b1;
    chirp_strobe_edge[radar] = -1;
    chirp_length[radar] = profile_length(profile_q);
    chirp_delay[radar] = profile_delay(profile_q);
    chirp_gain[radar] = int'(shadow_trim_gain[15:0]);

    // stop after the chosen sample
    sample = random_range(main_random, 40, 120);
    do
      @(posedge clk_adc);
    while (afe_current != id || afe_index < sample);
    #(stop_phase_ns(2 * phase));
    stop_time = $realtime;

    // drive the radar chirp start from 100 ns after the stop to 100 ns before the restart
    earliest = stop_time + 100.0 + (stop_ns - 220.0) * random_real(main_random);
    fork
      stop_clock(DOMAIN_DSP, stop_ns);
      begin
        do begin
          @(posedge clk_ramp);
          #(RAMP_DRIVE_NS);
        end while ($realtime - RAMP_DRIVE_NS + RAMP_PERIOD_NS < earliest);
        drive_chirp_start(radar);
      end
    join
    if (chirp_start_time[radar] < stop_time + 100.0 || chirp_start_time[radar] > stop_time + stop_ns - 100.0)
      fail_now($sformatf("stopcross: chirp start of chirp %0d at %0.1f ns, outside the stop from %0.1f ns less 100 ns at each end",
                         radar, chirp_start_time[radar], stop_time));
    chirp_cut_edge[id] = chirp_start_edge[radar];
    what = $sformatf("chirp %0d, clk_dsp stopped %0.0f ns from %0.2f ns after the clk_adc edge of sample %0d, over a chirp start of profile %0d %0.0f ns into the stop",
                     id, stop_ns, stop_phase_ns(2 * phase), sample, profile_q, chirp_start_time[radar] - stop_time);
  endtask

  // read the overflow counter once the restarted clk_dsp has had time to free the FIFO
  task automatic cross_loss_check(input string what, inout int lost, inout int losses);
    bit [31:0] value;
    repeat (4)
      @(posedge clk_adc);
    fetch_value(DOMAIN_ADC, ADC_LOST, value);
    if (int'(value) != lost) begin
      error($sformatf("stopcross: %s: chirps lost to FIFO overflow +%0d, expected +0", what, int'(value) - lost));
      lost = int'(value);
      losses++;
    end else begin
      progress($sformatf("stopcross: %s: nothing lost", what));
    end
  endtask

  // Rule (plan, FIFO depth): a clk_dsp stop of up to (D - 3) P loses nothing at any phase, also when the
  // chirp-start crossing carries a chirp start as clk_dsp restarts. +cross_stop_ns sets another stop.
  task automatic run_stopcross();
    localparam int PHASES = 4;
    int profile_p;
    int profile_q;
    int length;
    int round;
    int index;
    int id;
    int expectation;
    int lost;
    int losses;
    int committed;
    int extra;
    int set;
    bit gate;
    bit [31:0] banks_before;
    bit [31:0] banks;
    real stop_ns;
    string what;
    counters_t counts_before;
    counters_t counts_after;

    watchdog_us = 1000.0;
    profile_p = 3;
    profile_q = 6;
    length = (sample_rate_msps == 25) ? 700 : 820;
    stop_ns = longest_stop_ns();
    void'($value$plusargs("cross_stop_ns=%f", stop_ns));
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profile_p), profile_word(length, 100));
    reg_write(REG_PROFILE + 16'(profile_q), profile_word(length, 100));
    losses = 0;
    progress($sformatf("stopcross: clk_dsp stops of %0.0f ns with a chirp start crossing at the restart, profile %0d measured and profile %0d radar only",
                       stop_ns, profile_p, profile_q));

    // run one round of p with each gate_enable
    for (round = 0; round < 2; round++) begin
      gate = round == 0;
      reg_write(REG_CONTROL, (control_word(1'b1, 1'b1, 8, 0) & ~32'h0000_00F2) | 32'h0000_0060 | (32'(gate) << 1));
      wait_config();
      wait_chirps_done();
      read_counters(counts_before);
      fetch_value(DOMAIN_DSP, DSP_BANKS, banks_before);
      lost = counts_before.lost;
      expectation = banks_before[profile_p] ? EXPECT_APPLIED : EXPECT_NEUTRAL;

      // stop over a chirp start and the first samples
      for (index = 0; index < PHASES; index++) begin
        wait_chirps_done();
        id = loopback_chirp(profile_p, 0, expectation);
        cross_stop_over_start(id, index, stop_ns, what);
        cross_loss_check($sformatf("gate_enable %0d, over a chirp start, %s", gate, what), lost, losses);
      end

      // stop inside chirps, over radar chirp starts
      for (index = 0; index < PHASES; index++) begin
        id = loopback_chirp(profile_p, 0, expectation);
        cross_stop_in_chirp(id, profile_q, index, stop_ns, what);
        cross_loss_check($sformatf("gate_enable %0d, inside a chirp at phase %0d, %s", gate, index, what), lost,
                         losses);
      end

      // check that every chirp is binned and the round fitted
      wait_chirps_done();
      wait_binned(counts_before.binned + 2 * PHASES, 30.0, counts_after);
      expect_counters($sformatf("stopcross: gate_enable %0d, %0d chirps of profile %0d with clk_dsp stops of %0.0f ns",
                                gate, 2 * PHASES, profile_p, stop_ns),
                      counts_before, counts_after, 2 * PHASES, 0, 0, 2 * PHASES * SAMPLES);
      fits_after(counts_before.committed + 1, id, committed);
      fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
      if (committed != counts_before.committed + 1 || !banks[profile_p]
          || banks[8 + profile_p] == banks_before[8 + profile_p] || banks[profile_q])
        error($sformatf("stopcross: gate_enable %0d: fits committed +%0d and banks %h (before %h) after 8 chirps of profile %0d, expected its round fitted on the other bank and profile %0d without a fit",
                        gate, committed - counts_before.committed, banks, banks_before, profile_p, profile_q));
      else
        progress($sformatf("stopcross: gate_enable %0d: round of profile %0d fitted from its 8 chirps, on bank %0d",
                           gate, profile_p, banks[8 + profile_p]));

      // A round short of chirps lost to overflow takes more, so that the next round starts on its own.
      extra = 0;
      while (committed == counts_before.committed && extra < 8) begin
        id = loopback_chirp(profile_p, 0, EXPECT_ANY);
        wait_chirp_done(id);
        fits_after(counts_before.committed + 1, id, committed);
        extra++;
      end
      if (committed > counts_before.committed)
        wait_commit(profile_p, committed, 10.0, set);
    end

    check_chirps_now();
    progress($sformatf("stopcross: %0d of %0d clk_dsp stops of %0.0f ns lost a chirp", losses, 4 * PHASES,
                       stop_ns));
  endtask
