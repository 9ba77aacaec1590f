// Late chirp starts and late strobes

  // Restart a stopped clock a few picoseconds off the bench's clock edges. A clock restarted in the
  // same time step as another clock's edge can toggle twice in the simulator, and the trim record then
  // loses the edge after the stop.
  localparam real RAMP_SKEW_NS = 0.013;
  localparam real DSP_SKEW_NS = 0.007;

  // time of the last clk_adc edge, to find the edge that takes a chirp's first sample
  realtime adc_edge_time = 0.0;

  always @(posedge clk_adc)
    adc_edge_time = $realtime;

  // Find the clk_adc edge that takes a loopback chirp's first sample. The AFE drives the sample after
  // the first edge that is at most ADC_DRIVE_NS before the chirp's earliest time, and the next edge takes
  // it. clk_adc must run without a stop until then.
  function automatic realtime first_sample_due(int id);
    real edges;
    edges = $ceil((chirp_afe_earliest[id] - ADC_DRIVE_NS - adc_edge_time) / adc_period_ns);
    if (edges < 0.0)
      edges = 0.0;
    return adc_edge_time + (edges + 1.0) * adc_period_ns;
  endfunction

  // Stop clk_ramp just after the given edge of a chirp (0 is its start edge), and run it again 1 us after
  // the chirp's last sample.
  task automatic hold_ramp_over_samples(input int id, input int edges_after);
    do begin
      @(posedge clk_ramp);
      #(RAMP_DRIVE_NS + 1.0);
    end while (!chirp_started[id]);
    repeat (edges_after) begin
      @(posedge clk_ramp);
      #(1.0);
    end
    ramp_run = 1'b0;
    wait_chirp_done(id);
    #(chirp_last_sample_time[id] + 1000.0 + RAMP_SKEW_NS - $realtime);
    ramp_run = 1'b1;
    ramp_holds++;
  endtask

  // One trial: clk_dsp held by a clock stop or a stop request over radar chirp starts of q and the
  // chirp start of a loopback chirp of p, clk_ramp stopped after that start (or left running with a
  // negative offset), then clk_dsp run again 300 ns before the chirp's first sample and 7 more chirps.
  task automatic behind_trial(input int profile_p, input int profile_q, input bit request, input int radars,
                              input int offset, inout int committed);
    localparam real RESTART_LEAD_NS = 300.0;
    int index;
    int id;
    int first;
    int last;
    int set;
    int holds_before;
    int fits;
    bit [31:0] status;
    bit [31:0] banks_before;
    bit [31:0] banks;
    string what;
    string restart_text;
    counters_t counts_before;
    counters_t counts_after;
    realtime due;
    realtime restart;
    realtime limit;

    if (request) begin
      what = "STOP_REQUEST[0] acknowledged";
      restart_text = "request cleared";
    end else begin
      what = "clk_dsp stopped";
      restart_text = "clk_dsp restarted";
    end
    what = {what, $sformatf(" over %0d radar chirp start", radars)};
    if (radars > 1)
      what = {what, "s"};
    what = {what, $sformatf(" of profile %0d and a loopback chirp start of profile %0d, clk_ramp ", profile_q,
                            profile_p)};
    if (offset >= 0)
      what = {what, $sformatf("stopped after E%0d until 1 us after the samples", offset)};
    else
      what = {what, "running"};

    // start with p's last round committed and nothing in flight
    wait_chirps_done();
    read_counters(counts_before);
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks_before);

    // hold clk_dsp
    if (request) begin
      reg_write(REG_STOP_REQUEST, 32'h1);
      limit = $realtime + 5000.0;
      do
        reg_read(REG_STATUS, status);
      while (!status[4] && $realtime < limit);
      if (!status[4])
        error($sformatf("startbehind: STATUS %h 5 us after STOP_REQUEST[0] was set with clk_dsp idle, no acknowledge",
                        status));
    end else begin
      dsp_run = 1'b0;
    end

    // queue the chirps
    for (index = 0; index < radars; index++) begin
      id = radar_chirp(profile_q, EXPECT_NEUTRAL);
      chirp_lead[id] = 52;
    end
    first = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
    for (index = 1; index < 8; index++)
      last = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
    holds_before = ramp_holds;
    if (offset >= 0)
      fork
        hold_ramp_over_samples(first, offset);
      join_none

    // let clk_dsp run again ahead of the first sample
    while (!chirp_started[first])
      @(posedge clk_adc);
    due = first_sample_due(first);
    if (request) begin
      // The payload passes at the second clk_ring edge after the one that starts the write.
      do
        @(posedge clk_ring);
      while ($realtime + 3.0 * RING_PERIOD_NS < due - RESTART_LEAD_NS);
      restart = $realtime + 3.0 * RING_PERIOD_NS;
      reg_write(REG_STOP_REQUEST, 32'h0);
    end else begin
      #(due - RESTART_LEAD_NS + DSP_SKEW_NS - $realtime);
      restart = $realtime;
      dsp_run = 1'b1;
    end
    wait_chirp_done(first);
    if (chirp_first_sample_time[first] - due > 1.0 || due - chirp_first_sample_time[first] > 1.0)
      error($sformatf("startbehind: first sample of chirp %0d at %0.1f ns, the bench planned %0.1f ns", first,
                      chirp_first_sample_time[first], due));
    if (offset >= 0)
      while (ramp_holds == holds_before)
        @(posedge clk_adc);
    progress($sformatf("startbehind: %s; %s %0.0f ns before the first sample", what, restart_text,
                       chirp_first_sample_time[first] - restart));

    // the loopback chirp and 7 more make p's round
    wait_chirp_done(last);
    wait_binned(counts_before.binned + 8, 30.0, counts_after);
    expect_counters({"startbehind: ", what}, counts_before, counts_after, 8, 0, 0, 8 * SAMPLES);
    fits_after(counts_before.committed + 1, last, fits);
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
    if (fits != counts_before.committed + 1 || !banks[profile_p] || banks[8 + profile_p] == banks_before[8 + profile_p]
        || banks[profile_q])
      error($sformatf("startbehind: %s: fits committed +%0d and banks %h (before %h) after 8 chirps of profile %0d, expected its round fitted on the other bank and profile %0d without a fit",
                      what, fits - counts_before.committed, banks, banks_before, profile_p, profile_q));
    else
      progress($sformatf("startbehind: round of profile %0d fitted from its 8 chirps, on bank %0d", profile_p,
                         banks[8 + profile_p]));
    if (banks[profile_q] && !banks_before[profile_q])
      read_set(profile_q, int'(banks[8 + profile_q]));

    // A round that is one chirp short takes one more, so that the next trial starts on a new round.
    if (fits == counts_before.committed) begin
      last = loopback_chirp(profile_p, 0, EXPECT_APPLIED);
      wait_chirp_done(last);
      fits_after(counts_before.committed + 1, last, fits);
    end
    if (fits > committed) begin
      committed = fits;
      wait_commit(profile_p, committed, 10.0, set);
    end
  endtask

  // Rule (interface, Chirps and profiles; Clock-stop requests): a loopback chirp is paired with the latest
  // chirp start before it, also when that start found the chirp-start crossing still holding an earlier
  // start for a stopped clk_dsp and clk_ramp then stopped.
  task automatic run_startbehind();
    int profile_p;
    int profile_q;
    int offsets [3];
    int committed;
    int set;
    int last;
    int fits;
    int index;
    int radars;
    int trial;
    bit request;
    counters_t counts_before;

    watchdog_us = 5000.0;
    profile_p = 1;
    profile_q = 2;
    offsets = '{1, 4, 30};
    start_up();
    model_set(0, 0.03, 0.01, -0.005, 0.01, 12.0);
    reg_write(REG_PROFILE + 16'(profile_p), profile_word(800, 100));
    reg_write(REG_PROFILE + 16'(profile_q), profile_word(800, 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();

    // train p
    for (index = 0; index < 8; index++)
      last = loopback_chirp(profile_p, 0, EXPECT_NEUTRAL);
    wait_chirps_done();
    committed = 1;
    wait_commit(profile_p, committed, 60.0, set);
    progress($sformatf("startbehind: profile %0d trained; clk_dsp held over chirp starts of profile %0d", profile_p,
                       profile_q));

    // each way of holding clk_dsp, first with clk_ramp running and then stopped at each offset
    for (trial = 0; trial < 2; trial++) begin
      request = trial == 1;
      behind_trial(profile_p, profile_q, request, 1, -1, committed);
      for (radars = 1; radars <= 2; radars++)
        foreach (offsets[index])
          behind_trial(profile_p, profile_q, request, radars, offsets[index], committed);
    end

    // Seven loopback chirps of q make no round, unless a chirp of p was counted in q's round.
    read_counters(counts_before);
    for (index = 0; index < 7; index++)
      last = loopback_chirp(profile_q, 0, EXPECT_NEUTRAL);
    wait_chirps_done();
    fits_after(counts_before.committed + 1, last, fits);
    if (fits > counts_before.committed)
      error($sformatf("startbehind: fit after 7 loopback chirps of profile %0d; a chirp of profile %0d was counted in its round",
                      profile_q, profile_p));
    else
      progress($sformatf("startbehind: no fit after 7 loopback chirps of profile %0d, so none of profile %0d joined its round",
                         profile_q, profile_p));
    check_chirps_now();
  endtask

  // edges from a chirp-start edge to the strobe of the next chirp
  int strobe_lag = 1;

  // worst phase error left in a chirp's samples, in radian, after the correction of its trim codes
  function automatic real chirp_residual(int id);
    int receiver;
    int t;
    int j;
    int code;
    real value;
    real worst;
    worst = 0.0;
    for (receiver = 0; receiver < 4; receiver++)
      for (t = 0; t < SAMPLES; t++) begin
        j = round_real(ramp_cycles_per_sample * t + chirp_delay[id] - 3);
        if (j < 0)
          j = 0;
        if (j > chirp_length[id])
          j = chirp_length[id];
        code = trim_at(chirp_start_edge[id] + 3 + j, receiver);
        value = model_phase_at(chirp_model[id], receiver, real'(t)) - real'(code - NEUTRAL) / real'(chirp_gain[id]);
        if (value < 0.0)
          value = -value;
        if (value > worst)
          worst = value;
      end
    return worst;
  endfunction

  // Rule: interface, Chirps and profiles, a strobe sampled after a chirp-start edge announces the next
  // chirp, and plan, Ramp, a commit held in its profile's window reaches the chirps strobed after it.
  task automatic run_strobelate();
    localparam int CHAIN_CHIRPS = 22;
    int profile;
    int set;
    int index;
    int id;
    int watched;
    int seen;
    int committed;
    int first_trimmed;
    int first_judged;
    int stale;
    int judged;
    real residual;
    real limit_rad;
    string residuals;
    bit [31:0] value;
    bit [31:0] banks;
    bit [31:0] mask;

    void'($value$plusargs("strobe_lag=%d", strobe_lag));
    watchdog_us = 600.0;
    profile = 4;
    mask = 32'h0000_0101 << profile;
    start_up();
    note_ramp_invalid(profile);
    model_set(0, 0.035, 0.012, -0.008, 0.012, 18.0);
    reg_write(REG_PROFILE + 16'(profile), profile_word(800, 100));
    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
    wait_config();
    progress($sformatf("strobelate: %0d loopback chirps of profile %0d back to back, each announced by a strobe at W + %0d of the chirp before it",
                       CHAIN_CHIRPS, profile, strobe_lag));

    chain_total = CHAIN_CHIRPS;
    chain_started = 0;
    fork
      strobe_chain(profile, 0, strobe_lag);
    join_none

    // the first round fits
    wait (chain_started >= 8);
    wait_chirp_done(chain_first + 7);
    fits_after(1, chain_first + 7, committed);
    if (committed < 1) begin
      error($sformatf("strobelate: no fit %0.1f us after the first round's last sample", commit_bound_us(0)));
      wait (chain_started == chain_total);
      wait_chirps_done();
      return;
    end
    watched = chain_started;
    fetch_value(DOMAIN_DSP, DSP_BANKS, banks);
    read_set(profile, int'(banks[8 + profile]));
    set = set_count - 1;
    progress($sformatf("strobelate: fit 1 committed on bank %0d while chain chirp %0d waited for its start",
                       banks[8 + profile], watched));

    // The ramp takes the commit at W + 2 of the next window, or of the one after it when the commit
    // crossed just after the bench saw it, so before chain chirp watched + 3 starts.
    do
      fetch_value(DOMAIN_RAMP, RAMP_BANKS, value);
    while (((value ^ banks) & mask) != 0 && chain_started < chain_total && chain_started < watched + 4);
    seen = chain_started;
    if (((value ^ banks) & mask) != 0) begin
      error($sformatf("strobelate: ramp state %h after chain chirp %0d started, expected the commit %h of fit 1, made while chain chirp %0d waited, with each chirp strobed at W + %0d of the one before",
                      value, seen - 1, banks, watched, strobe_lag));
      first_judged = watched + 3;
    end else begin
      note_ramp_set(profile, set);
      progress($sformatf("strobelate: ramp holds the commit before chain chirp %0d is strobed", seen + 1));
      first_judged = seen + 1;
    end

    // judge the chain
    wait (chain_started == chain_total);
    wait_chirps_done();
    check_chirps_now();
    first_trimmed = -1;
    for (index = 0; index < chain_total; index++) begin
      id = chain_first + index;
      if (first_trimmed < 0 && chirp_set[id] >= 0)
        first_trimmed = index;
      if (index < 8 && chirp_set[id] != -1)
        error($sformatf("strobelate: chain chirp %0d of the first round ran on set %0d, expected neutral", index,
                        chirp_set[id]));
      if (first_trimmed >= 0 && chirp_set[id] != set)
        error($sformatf("strobelate: chain chirp %0d ran on set %0d after chain chirp %0d ran on set %0d", index,
                        chirp_set[id], first_trimmed, set));
    end
    count_stale_sets(chain_first, stale, judged);

    // The chirps strobed once the ramp holds fit 1 run on it, at the calibrated level of three codes.
    limit_rad = 3.0 / real'(shadow_trim_gain);
    residuals = "";
    for (index = 8; index < chain_total; index++) begin
      id = chain_first + index;
      residual = chirp_residual(id);
      residuals = {residuals, $sformatf(" %0.4f", residual)};
      if (index >= first_judged && (chirp_set[id] != set || residual > limit_rad))
        error($sformatf("strobelate: chain chirp %0d ran on set %0d with a residual phase error of %0.4f rad, expected set %0d (fit 1) and at most %0.4f rad",
                        index, chirp_set[id], residual, set, limit_rad));
    end
    progress($sformatf("strobelate: residual phase error of chain chirps 8 to %0d, in rad:%s", chain_total - 1,
                       residuals));
    if (first_trimmed >= 0)
      progress($sformatf("strobelate: chain chirps from %0d on run on set %0d (fit 1), judged from chain chirp %0d",
                         first_trimmed, set, first_judged));
  endtask
