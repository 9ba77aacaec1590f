// Chained windows, stop acknowledges and clk_ramp resets

  // Three clk_ring edges take the SOFT_RESET payload after a write that is called just after a clk_ring
  // edge (six clk_ramp edges), and the clk_ramp reset asserts at the fourth clk_ramp edge after that.
  localparam int RAMP_RESET_EDGES = 10;

  // chain of chirps strobed on each other's chirp-start edges
  int chain_total = '0;
  int chain_started = '0;
  int chain_first = -1;

  // poll the fit counter until it reaches a count or the commit bound after a chirp's last sample
  task automatic fits_after(input int count, input int last_id, output int committed);
    bit [31:0] value;
    realtime limit;
    limit = chirp_last_sample_time[last_id] + commit_bound_us(0) * 1000.0;
    do
      fetch_value(DOMAIN_DSP, DSP_COMMITTED, value);
    while (int'(value) < count && $realtime < limit);
    committed = int'(value);
  endtask

  // Run loopback chirps of one profile back to back until chain_total have started. The strobe that
  // announces the next chirp is sampled lag edges after each chirp-start edge but the last, on that edge
  // itself with a lag of 0.
  task automatic strobe_chain(input int profile, input int model, input int lag);
    int id;
    int next;
    int delay;
    bit more;
    realtime ready;

    while (engine_queue.size() > 0 || int'(ramp_edges) < engine_last_start + engine_last_length + 8)
      @(posedge clk_ramp);
    delay = profile_delay(profile);
    chain_started = 0;
    id = chirp_new(profile, 1'b1, SOURCE_MODEL, model, EXPECT_ANY);
    chain_first = id;
    drive_strobe(profile, id);
    repeat (59)
      @(posedge clk_ramp);
    #(RAMP_DRIVE_NS);
    forever begin
      // start the chirp, with the next one's strobe on the same edge
      more = chain_started + 1 < chain_total;
      if (more) begin
        next = chirp_new(profile, 1'b1, SOURCE_MODEL, model, EXPECT_ANY);
        ramp_profile_strobe = lag == 0;
        ramp_profile = 3'(profile);
      end
      drive_chirp_start(id);
      ramp_profile_strobe = 1'b0;
      ramp_profile = 3'(random_step(engine_random));
      if (more && lag == 0)
        note_strobe(next);
      engine_last_loopback = id;
      chirp_afe_earliest[id] = chirp_start_time[id] + (delay + 6) * RAMP_PERIOD_NS;
      afe_queue.push_back(id);

      // strobe the next chirp after its lag
      if (more && lag > 0) begin
        repeat (lag - 1) begin
          @(posedge clk_ramp);
          #(RAMP_DRIVE_NS);
        end
        ramp_profile_strobe = 1'b1;
        ramp_profile = 3'(profile);
        @(posedge clk_ramp);
        #(RAMP_DRIVE_NS);
        ramp_profile_strobe = 1'b0;
        ramp_profile = 3'(random_step(engine_random));
        note_strobe(next);
      end
      chain_started++;
      if (!more)
        break;

      // wait for the end of the run and for the sample gap
      while (!chirp_sampled[id])
        @(posedge clk_ramp);
      ready = chirp_first_sample_time[id] + SAMPLES * adc_period_ns + 2060.0 - (delay + 6) * RAMP_PERIOD_NS;
      do begin
        @(posedge clk_ramp);
        #(RAMP_DRIVE_NS);
      end while (int'(ramp_edges) + 1 < chirp_start_edge[id] + chirp_length[id] + 6 || $realtime < ready);
      id = next;
    end
  endtask

  // Rule: plan, Ramp, a commit that reaches the ramp inside its profile's window is taken at W + 2, and
  // interface, Chirps and profiles, a strobe on a chirp-start edge announces the next chirp.
  task automatic run_commitchain();
    localparam int CHAIN_LIMIT = 20;
    int profile;
    int set;
    int index;
    int watched;
    int target;
    int first_trimmed;
    bit [31:0] value;
    bit [31:0] banks;
    bit [31:0] mask;
    realtime limit;

    watchdog_us = 600.0;
    profile = 3;
    mask = 32'h0000_0101 << profile;
    start_up();
    model_set(0, 0.035, 0.012, -0.008, 0.012, 18.0);
    reg_write(REG_PROFILE + 16'(profile), profile_word(rate_length(720), 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();
    progress($sformatf("commitchain: loopback chirps of profile %0d back to back, each announced on the chirp-start edge before it",
                       profile));

    chain_total = CHAIN_LIMIT;
    chain_started = 0;
    fork
      strobe_chain(profile, 0, 0);
    join_none

    // wait for the first round's fit
    wait (chain_started >= 8);
    wait_chirp_done(chain_first + 7);
    limit = chirp_last_sample_time[chain_first + 7] + commit_bound_us(0) * 1000.0;
    do
      fetch_value(DOMAIN_DSP, DSP_COMMITTED, value);
    while (value == 0 && $realtime < limit);
    if (value == 0) begin
      error($sformatf("commitchain: no fit %0.1f us after the first round's last sample", commit_bound_us(0)));
      chain_total = chain_started + 1;
      wait (chain_started == chain_total);
      wait_chirps_done();
      return;
    end

    // end the chain two chirps after the one that closes the commit's window
    watched = chain_started;
    chain_total = watched + 3;
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
    read_set(profile, int'(banks[8 + profile]));
    set = set_count - 1;
    progress($sformatf("commitchain: fit 1 committed on bank %0d while chain chirp %0d waited for its start", banks[8 + profile],
                       watched));

    // The window ends at the next chirp start, so the ramp must hold the commit before the one after it.
    do
      fetch_value(DOMAIN_RAMP, RAMP_BANKS, value);
    while (((value ^ banks) & mask) != 0 && chain_started < watched + 2);
    if (((value ^ banks) & mask) != 0)
      error($sformatf("commitchain: ramp state %h when chain chirp %0d started, two chirp starts after fit 1 was committed, expected the commit %h; the strobe of profile %0d on each chirp-start edge keeps it held",
                      value, watched + 1, banks, profile));
    else
      progress($sformatf("commitchain: ramp holds the commit before chain chirp %0d starts", watched + 1));

    // judge the chirps announced after the commit
    wait (chain_started == chain_total);
    wait_chirps_done();
    check_chirps_now();
    target = chain_first + watched + 2;
    first_trimmed = -1;
    for (index = 0; index < chain_total; index++) begin
      if (first_trimmed < 0 && chirp_set[chain_first + index] >= 0)
        first_trimmed = index;
      if (index < 8 && chirp_set[chain_first + index] != -1)
        error($sformatf("commitchain: chain chirp %0d of the first round ran on set %0d, expected neutral", index,
                        chirp_set[chain_first + index]));
      if (first_trimmed >= 0 && chirp_set[chain_first + index] != set)
        error($sformatf("commitchain: chain chirp %0d ran on set %0d after chain chirp %0d ran on set %0d", index,
                        chirp_set[chain_first + index], first_trimmed, set));
    end
    if (chirp_set[target] != set)
      error($sformatf("commitchain: chain chirp %0d, announced on the second chirp-start edge after fit 1 was committed, ran on set %0d, expected set %0d",
                      watched + 2, chirp_set[target], set));
    else
      progress($sformatf("commitchain: chain chirps from %0d on run on set %0d, committed while chain chirp %0d waited",
                         first_trimmed, set, watched));
  endtask

  // ask clk_dsp to stop, and expect the acknowledge with the root gate closed
  task automatic expect_stop_ack(input real limit_us, input string what);
    bit [31:0] status;
    realtime limit;
    int edges;
    int last_cycle;

    reg_write(REG_STOP_REQUEST, 32'h1);
    limit = $realtime + limit_us * 1000.0;
    do
      reg_read(REG_STATUS, status);
    while (!status[4] && $realtime < limit);
    if (!status[4]) begin
      error($sformatf("stopack: %s: STATUS %h %0.1f us after STOP_REQUEST[0] was set, clk_dsp never acknowledges",
                      what, status, limit_us));
      return;
    end
    watch_gated_clock(200, edges, last_cycle);
    if (edges != 0)
      error($sformatf("stopack: %s: %0d gated clk_dsp edges in 200 cycles with the stop acknowledged", what, edges));
    else
      progress($sformatf("stopack: %s: stop acknowledged, root gate closed", what));
  endtask

  // Rule: interface, Clock-stop requests, clk_dsp acknowledges once all work is done and nothing waits
  // for clk_dsp, which holds after a chirp whose remaining samples will never come.
  task automatic run_stopack();
    int profile;
    int id;
    int next;
    counters_t counts_before;
    counters_t counts_after;

    watchdog_us = 300.0;
    profile = 2;
    start_up();
    model_set(0, 0.03, 0.01, 0.005, 0.01, 10.0);
    reg_write(REG_PROFILE + 16'(profile), profile_word(rate_length(720), 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();

    // cut a chirp with a clk_adc reset at sample 150
    id = loopback_chirp(profile, 0, EXPECT_ANY);
    while (afe_current != id || afe_index < 150)
      @(posedge clk_adc);
    soft_reset_assert(DOMAIN_ADC);
    wait_ready(DOMAIN_ADC, 1'b0, 5.0);
    #(300.0);
    soft_reset_release(DOMAIN_ADC);
    wait_ready(DOMAIN_ADC, 1'b1, 5.0);
    read_counters(counts_before);
    progress("stopack: chirp cut at sample 150 by a clk_adc reset");
    wait_chirp_done(id);
    #(5000.0);
    expect_stop_ack(5.0, "after a chirp cut by a clk_adc reset");
    reg_write(REG_STOP_REQUEST, 32'h0);

    // the next chirp drops the cut one and is binned
    next = loopback_chirp(profile, 0, EXPECT_ANY);
    wait_chirp_done(next);
    wait_binned(counts_before.binned + 1, 30.0, counts_after);
    expect_counters("stopack: chirp after the clk_adc reset", counts_before, counts_after, 1, 1, 0, SAMPLES);

    // overflow the FIFO behind an acknowledged stop
    read_counters(counts_before);
    expect_stop_ack(5.0, "idle");
    id = loopback_chirp(profile, 0, EXPECT_ANY);
    wait_chirp_done(id);
    #(1000.0);
    reg_write(REG_STOP_REQUEST, 32'h0);
    progress("stopack: chirp overflowed the FIFO behind the stop, request cleared");
    #(5000.0);
    expect_stop_ack(5.0, "after the words of an overflowed chirp");
    reg_write(REG_STOP_REQUEST, 32'h0);

    // the next chirp drops the overflowed one and is binned
    next = loopback_chirp(profile, 0, EXPECT_ANY);
    wait_chirp_done(next);
    wait_binned(counts_before.binned + 1, 30.0, counts_after);
    expect_counters("stopack: chirp after the overflow", counts_before, counts_after, 1, 1, 1, -1);
  endtask

  // find the first edge at which all four codes are neutral
  function automatic int neutral_from(int first, int last);
    for (int ramp_edge = first; ramp_edge <= last; ramp_edge++)
      if (trim_history[ramp_edge] == {4{10'(NEUTRAL)}})
        return ramp_edge;
    return -1;
  endfunction

  // Start a loopback chirp of its own, and write SOFT_RESET[2] so that the clk_ramp reset asserts offset
  // edges after the chirp-start edge; clear the bit hold_ns after the write has been answered.
  task automatic chirp_with_ramp_reset(input int id, input int offset, input real hold_ns);
    int base;
    int call;
    int start;

    for (int earlier = 0; earlier < id; earlier++)
      wait_chirp_done(earlier);
    while (engine_queue.size() > 0 || int'(ramp_edges) < engine_last_start + engine_last_length + 8)
      @(posedge clk_ramp);

    // A write can start only after a clk_ring edge, which follows every other clk_ramp edge.
    @(posedge clk_ring);
    base = int'(ramp_edges);
    call = base + 2 * ((63 + offset - RAMP_RESET_EDGES) / 2);
    start = call + RAMP_RESET_EDGES - offset;
    chirp_cut_edge[id] = start + offset;
    fork
      begin
        // strobe 60 edges ahead, then start
        do begin
          @(posedge clk_ramp);
          #(RAMP_DRIVE_NS);
        end while (int'(ramp_edges) < start - 61);
        ramp_profile_strobe = 1'b1;
        ramp_profile = 3'(chirp_profile[id]);
        @(posedge clk_ramp);
        #(RAMP_DRIVE_NS);
        ramp_profile_strobe = 1'b0;
        ramp_profile = 3'(random_step(engine_random));
        note_strobe(id);
        do begin
          @(posedge clk_ramp);
          #(RAMP_DRIVE_NS);
        end while (int'(ramp_edges) < start - 1);
        drive_chirp_start(id);
        engine_last_loopback = id;
        chirp_afe_earliest[id] = chirp_start_time[id] + (chirp_delay[id] + 6) * RAMP_PERIOD_NS;
        afe_queue.push_back(id);
      end
      begin
        // Write the reset just after the clk_ring edge that follows the call edge. The bench's clk_ring
        // edges come 1.2 ns after a clk_ramp edge, so the count is read 0.5 ns after the edge.
        do begin
          @(posedge clk_ramp);
          #(0.5);
        end while (int'(ramp_edges) < call);
        @(posedge clk_ring);
        #(1.0);
        soft_reset_assert(DOMAIN_RAMP);
        #(hold_ns);
        soft_reset_release(DOMAIN_RAMP);
      end
    join
    wait_ready(DOMAIN_RAMP, 1'b1, 5.0);
    wait_config();
    if (chirp_start_edge[id] != start)
      error($sformatf("rampreset: chirp %0d started at edge %0d, planned %0d", id, chirp_start_edge[id], start));
  endtask

  // Rule: plan, Ramp, and interface, Soft resets, a chirp start sampled before a clk_ramp reset reports
  // its own profile, bank and applied bit, and plan, Fit and table, a chirp whose codes the reset sent to
  // 512 never joins an applied round.
  task automatic run_rampreset();
    int profile;
    int id;
    int last;
    int radar;
    int chirp;
    int set;
    int committed;
    int rounds;
    int landed;
    real distance;
    counters_t counts_before;
    counters_t counts_after;

    watchdog_us = 700.0;
    profile = 5;
    start_up();
    model_set(0, 0.035, 0.012, -0.008, 0.012, 18.0);
    reg_write(REG_PROFILE + 16'(profile), profile_word(rate_length(720), 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();

    // reset clk_ramp at E1 of a neutral chirp, then run seven more
    read_counters(counts_before);
    id = chirp_new(profile, 1'b1, SOURCE_MODEL, 0, EXPECT_NEUTRAL);
    chirp_with_ramp_reset(id, 1, 0.0);
    progress($sformatf("rampreset: profile %0d untrained, clk_ramp reset planned at E1 of chirp %0d", profile, id));
    for (chirp = 0; chirp < 7; chirp++)
      last = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
    wait_chirps_done();
    rounds = 8;
    fits_after(1, last, committed);
    if (committed < 1) begin
      error($sformatf("rampreset: no fit of untrained profile %0d after a chirp with a clk_ramp reset at E1 and 7 more; that chirp was not counted in the profile's round",
                      profile));
      last = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
      wait_chirps_done();
      rounds++;
    end
    wait_commit(profile, 1, 60.0, set);
    read_counters(counts_after);
    expect_counters("rampreset: untrained round", counts_before, counts_after, rounds, 0, 0, rounds * SAMPLES);

    // Reset clk_ramp at E1 of a trimmed chirp. A radar chirp first leaves its last codes on the pins, so
    // that the edge at which they turn neutral shows where the reset landed.
    radar = radar_chirp(profile, EXPECT_APPLIED);
    read_counters(counts_before);
    id = chirp_new(profile, 1'b1, SOURCE_MODEL, 0, EXPECT_ANY);
    chirp_with_ramp_reset(id, 1, 0.0);
    landed = neutral_from(chirp_start_edge[id] - 8, chirp_start_edge[id] + 3);
    if (trim_history[chirp_start_edge[id]] == {4{10'(NEUTRAL)}})
      error($sformatf("rampreset: radar chirp %0d left neutral codes, so the reset edge cannot be seen", radar));
    else if (landed != chirp_start_edge[id] + 1)
      error($sformatf("rampreset: clk_ramp reset landed at E%0d of chirp %0d, the case needs E1", landed - chirp_start_edge[id],
                      id));
    else
      progress($sformatf("rampreset: profile %0d trained, clk_ramp reset landed at E1 of chirp %0d", profile, id));
    wait_chirp_done(id);
    wait_binned(counts_before.binned + 1, binned_bound_us(), counts_after);
    expect_counters("rampreset: trimmed chirp with a clk_ramp reset at E1", counts_before, counts_after, 1, 0, 0,
                    SAMPLES);

    // Seven chirps of profile 0 make no round, unless a chirp of the other profile was counted in it.
    read_counters(counts_before);
    for (chirp = 0; chirp < 7; chirp++)
      last = loopback_chirp(0, 0, EXPECT_NEUTRAL);
    wait_chirps_done();
    fits_after(counts_before.committed + 1, last, committed);
    if (committed > counts_before.committed)
      error($sformatf("rampreset: fit of profile 0 after 7 of its own chirps; a chirp of profile %0d with a clk_ramp reset at E1 was counted in profile 0's round",
                      profile));
    else
      progress("rampreset: no fit of profile 0 after 7 of its own chirps, so no chirp cut at E1 joined its round");
    wait_binned(counts_before.binned + 7, 30.0, counts_after);

    // Reset clk_ramp 20 edges into a trimmed chirp, so that every sample sees neutral codes. The seven
    // chirps after it must not make a round with it.
    read_counters(counts_before);
    id = chirp_new(profile, 1'b1, SOURCE_MODEL, 0, EXPECT_APPLIED);
    chirp_with_ramp_reset(id, 20, 100.0);
    for (chirp = 0; chirp < 7; chirp++)
      last = loopback_chirp(profile, 0, EXPECT_APPLIED);
    wait_chirps_done();
    fits_after(counts_before.committed + 1, last, committed);
    if (committed > counts_before.committed) begin
      wait_commit(profile, committed, 10.0, set);
      distance = set_distance(set, 0, 100, rate_length(720), 1146);
      error($sformatf("rampreset: fit %0d committed after a trimmed chirp cut to neutral codes by a clk_ramp reset and 7 more, %0.2f codes from the phase error; the cut chirp was averaged into the applied round",
                      committed, distance));
    end else begin
      progress("rampreset: no fit after the cut chirp and 7 more");
      last = loopback_chirp(profile, 0, EXPECT_APPLIED);
      wait_chirps_done();
      fits_after(counts_before.committed + 1, last, committed);
      if (committed <= counts_before.committed) begin
        error("rampreset: no fit after the 8th trimmed chirp that followed the cut chirp");
      end else begin
        wait_commit(profile, committed, 10.0, set);
        distance = set_distance(set, 0, 100, rate_length(720), 1146);
        if (distance > 2.5)
          error($sformatf("rampreset: fit after the cut chirp is %0.2f codes from the phase error, allowed 2.5", distance));
        else
          progress($sformatf("rampreset: fit after 8 trimmed chirps within %0.2f codes of the phase error", distance));
      end
    end
    read_counters(counts_after);
    expect_counters("rampreset: cut trimmed chirp and the round after it", counts_before, counts_after, 9, 0, 0, -1);
  endtask
