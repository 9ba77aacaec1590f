// Crossing testbench with random clocks, stops and resets

module xfer_tb;

  localparam int WIDTH = 16;

  int unsigned episodes = 200;
  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned episodes_passed = 0;
  int unsigned episodes_failed = 0;
  int unsigned captures = 0;
  int unsigned soft_resets = 0;
  int unsigned stops = 0;
  int unsigned kept_captures = 0;
  int unsigned kept_captures_in_reset = 0;

  // clocks that stop and restart at any phase
  logic src_clk = 1'b0;
  logic free_clk = 1'b0;
  real  src_half = 20.0;
  real  free_half = 6.25;
  bit   src_stop = 1'b0;
  bit   free_stop = 1'b0;

  initial forever begin
    if (src_stop)
      wait (!src_stop);
    #(src_half) src_clk = ~src_clk;
  end

  initial forever begin
    if (free_stop)
      wait (!free_stop);
    #(free_half) free_clk = ~free_clk;
  end

  // resets built as on the chip
  logic rst_n = 1'b0;
  logic soft_src_random = 1'b0;
  logic soft_dst_random = 1'b0;
  logic soft_src_near = 1'b0;
  logic soft_dst_near = 1'b0;
  logic soft_src;
  logic soft_dst;
  logic src_rst_n;
  logic src_por_n;
  logic dst_domain_rst_n;
  logic dst_por_n;
  logic dst_rst_n;

  assign soft_src = soft_src_random | soft_src_near;
  assign soft_dst = soft_dst_random | soft_dst_near;

  qec_reset_sync u_src_reset (
    .clk          (src_clk),
    .rst_n        (rst_n),
    .soft_reset   (soft_src),
    .scan_mode    (1'b0),
    .domain_rst_n (src_rst_n),
    .por_rst_n    (src_por_n)
  );

  qec_reset_sync u_dst_reset (
    .clk          (free_clk),
    .rst_n        (rst_n),
    .soft_reset   (soft_dst),
    .scan_mode    (1'b0),
    .domain_rst_n (dst_domain_rst_n),
    .por_rst_n    (dst_por_n)
  );

  always_ff @(posedge free_clk or negedge dst_domain_rst_n) begin
    if (!dst_domain_rst_n)
      dst_rst_n <= 1'b0;
    else
      dst_rst_n <= 1'b1;
  end

  // destination clock gated like clk_dsp
  logic       dst_clk;
  logic       gate_enable_q;
  logic [3:0] hold_q;
  bit         gate_always = 1'b1;
  logic       dst_pending;

  always_ff @(posedge free_clk or negedge dst_por_n) begin
    if (!dst_por_n) begin
      gate_enable_q <= 1'b1;
      hold_q        <= '0;
    end else begin
      hold_q        <= dst_pending ? 4'd8 : (hold_q != 0 ? hold_q - 4'd1 : 4'd0);
      gate_enable_q <= gate_always | dst_pending | (hold_q != 0);
    end
  end

  qec_clock_gate u_gate (
    .clk         (free_clk),
    .enable      (gate_enable_q),
    .test_enable (1'b0),
    .gated_clk   (dst_clk)
  );

  // source register, reset with its domain
  logic [WIDTH-1:0] src_value;
  logic [WIDTH-1:0] dst_value;
  logic             src_busy;
  logic             src_pending;
  logic             dst_update;
  int unsigned      change_percent = 20;
  bit               frozen = 1'b0;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      src_value <= '0;
    else if (!frozen && ($urandom_range(99) < change_percent))
      src_value <= WIDTH'($urandom);
  end

  qec_xfer #(.WIDTH(WIDTH)) dut (
    .src_clk      (src_clk),
    .src_rst_n    (src_rst_n),
    .src_por_n    (src_por_n),
    .src_value    (src_value),
    .src_busy     (src_busy),
    .src_pending  (src_pending),
    .dst_clk_free (free_clk),
    .dst_clk      (dst_clk),
    .dst_rst_n    (dst_rst_n),
    .dst_por_n    (dst_por_n),
    .dst_value    (dst_value),
    .dst_update   (dst_update),
    .dst_pending  (dst_pending),
    .scan_en      (1'b0)
  );

  // the same crossing with its copy kept through soft resets, on an ungated destination clock
  logic [WIDTH-1:0] kept_value;
  logic             kept_busy;

  qec_xfer #(.WIDTH(WIDTH), .KEEP_COPY(1'b1)) kept (
    .src_clk      (src_clk),
    .src_rst_n    (src_rst_n),
    .src_por_n    (src_por_n),
    .src_value    (src_value),
    .src_busy     (kept_busy),
    .src_pending  (),
    .dst_clk_free (free_clk),
    .dst_clk      (free_clk),
    .dst_rst_n    (dst_rst_n),
    .dst_por_n    (dst_por_n),
    .dst_value    (kept_value),
    .dst_update   (),
    .dst_pending  (),
    .scan_en      (1'b0)
  );

  // values the source has presented since the last power-on reset
  bit  presented [0:(1<<WIDTH)-1];
  real last_held_change = -1.0e9;
  real last_capture = -1.0e9;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s (source half period %0.2f, destination %0.2f, gate open %0d)",
               $realtime, message, src_half, free_half, gate_always);
  endtask

  always @(posedge src_clk) begin
    presented[src_value] = 1'b1;
  end

  always @(negedge rst_n) begin
    presented = '{default: 1'b0};
    presented[0] = 1'b1;
  end

  // The held word must be stable for a destination period before a capture edge and for a source
  // period after it; the protocol itself keeps about twice that.
  always @(posedge dst_clk) begin
    if (dut.capture && rst_n) begin
      captures++;
      if ($realtime - last_held_change < 2.0 * free_half)
        fail($sformatf("capture %0.3f ns after the held word changed", $realtime - last_held_change));
      if (!presented[dut.held_q])
        fail($sformatf("captured %h, which the source never presented", dut.held_q));
      if (!dst_rst_n)
        fail("capture while the destination is in reset");
      last_capture = $realtime;
    end
  end

  always @(dut.held_q) begin
    if (rst_n && ($realtime - last_capture < 2.0 * src_half))
      fail($sformatf("held word changed %0.3f ns after a capture", $realtime - last_capture));
    last_held_change = $realtime;
  end

  // The kept copy changes only by a capture, also in a soft reset, and only rst_n clears it.
  logic [WIDTH-1:0] kept_expected = '0;
  real              kept_held_change = -1.0e9;
  real              kept_last_capture = -1.0e9;

  always @(posedge free_clk or negedge dst_por_n) begin
    if (!dst_por_n) begin
      kept_expected <= '0;
    end else begin
      if (kept_value !== kept_expected)
        fail($sformatf("kept copy %h, expected %h", kept_value, kept_expected));
      if (kept.capture) begin
        kept_captures++;
        if (!dst_rst_n)
          kept_captures_in_reset++;
        if ($realtime - kept_held_change < 2.0 * free_half)
          fail($sformatf("kept capture %0.3f ns after the held word changed", $realtime - kept_held_change));
        if (!presented[kept.held_q])
          fail($sformatf("kept copy captured %h, which the source never presented", kept.held_q));
        kept_last_capture = $realtime;
        kept_expected <= kept.held_q;
      end
    end
  end

  always @(kept.held_q) begin
    if (rst_n && ($realtime - kept_last_capture < 2.0 * src_half))
      fail($sformatf("kept held word changed %0.3f ns after a capture", $realtime - kept_last_capture));
    kept_held_change = $realtime;
  end

  // a value not yet sent keeps the crossing busy
  always @(posedge src_clk) begin
    if (src_rst_n && src_pending && !src_busy)
      fail("src_pending without src_busy");
  end

  // dst_update follows every capture by one destination cycle
  logic capture_seen_q = 1'b0;

  always @(posedge dst_clk) begin
    if (dst_update !== (capture_seen_q && dst_rst_n))
      fail("dst_update does not follow the capture");
    capture_seen_q <= dut.capture;
  end

  // The copy changes only at an edge that captures, never while the held word waits for its request.
  logic [WIDTH-1:0] value_before = '0;
  logic             capture_before = 1'b0;
  logic             reset_before = 1'b1;

  always @(negedge dst_rst_n or negedge dst_por_n)
    reset_before = 1'b1;

  always @(posedge dst_clk) begin
    if (!reset_before && dst_rst_n && dst_por_n && dst_value !== value_before && !capture_before)
      fail($sformatf("dst_value went from %h to %h at an edge without a capture", value_before, dst_value));
    value_before = dst_value;
    capture_before = dut.capture;
    reset_before = !dst_rst_n || !dst_por_n;
  end

  // random activity for one episode
  real episode_end;
  bit  near_capture;

  function automatic real pick_half();
    int unsigned choice;
    int          offset;
    real         jitter;
    choice = $urandom_range(5);
    offset = $urandom_range(200);
    jitter = 1.0 + (offset - 100) / 1000.0;
    case (choice)
      0:       return 6.25 * jitter;
      1:       return 10.0 * jitter;
      2:       return 12.5 * jitter;
      3:       return 20.0 * jitter;
      4:       return 25.0 * jitter;
      default: return 3.0 + $urandom_range(40);
    endcase
  endfunction

  task automatic stop_source();
    while ($realtime < episode_end) begin
      #($urandom_range(3000, 50));
      if ($realtime >= episode_end)
        break;
      src_stop = 1'b1;
      stops++;
      #($urandom_range(2000, 5));
      src_stop = 1'b0;
    end
  endtask

  task automatic stop_destination();
    while ($realtime < episode_end) begin
      #($urandom_range(3000, 50));
      if ($realtime >= episode_end)
        break;
      free_stop = 1'b1;
      stops++;
      #($urandom_range(2000, 5));
      free_stop = 1'b0;
    end
  endtask

  // A soft reset is held until the domain has entered reset, as the register ring does.
  task automatic reset_source();
    while ($realtime < episode_end) begin
      #($urandom_range(4000, 20));
      if ($realtime >= episode_end)
        break;
      soft_src_random = 1'b1;
      soft_resets++;
      wait (!src_rst_n);
      #($urandom_range(300));
      soft_src_random = 1'b0;
    end
  endtask

  task automatic reset_destination();
    while ($realtime < episode_end) begin
      #($urandom_range(4000, 20));
      if ($realtime >= episode_end)
        break;
      soft_dst_random = 1'b1;
      soft_resets++;
      wait (!dst_rst_n);
      #($urandom_range(300));
      soft_dst_random = 1'b0;
    end
  endtask

  // reset either side just as a capture becomes due
  task automatic reset_near_capture();
    logic pending_last = 1'b0;
    logic request_last = 1'b0;
    while ($realtime < episode_end) begin
      @(posedge free_clk);
      if (((dst_pending && !pending_last) || (dut.request_sync != request_last)) && ($urandom_range(3) == 0)) begin
        #($urandom_range(40));
        if ($urandom_range(1) == 0) begin
          soft_src_near = 1'b1;
          soft_resets++;
          wait (!src_rst_n);
          soft_src_near = 1'b0;
        end else begin
          soft_dst_near = 1'b1;
          soft_resets++;
          wait (!dst_rst_n);
          soft_dst_near = 1'b0;
        end
      end
      pending_last = dst_pending;
      request_last = dut.request_sync;
    end
  endtask

  task automatic power_on_reset();
    if ($urandom_range(4) == 0) begin
      #($urandom_range(int'(episode_end - $realtime)));
      rst_n = 1'b0;
      #($urandom_range(100, 5));
      rst_n = 1'b1;
    end
  endtask

  // run every clock, freeze the source and wait for the last value to arrive
  task automatic settle_and_check(int index);
    int   quiet;
    real  limit;
    src_stop  = 1'b0;
    free_stop = 1'b0;
    rst_n     = 1'b1;
    frozen    = 1'b1;
    quiet     = 0;
    limit     = $realtime + 100000.0;
    while ((quiet < 40) && ($realtime < limit)) begin
      @(posedge free_clk);
      if (src_busy || kept_busy || dst_pending || !dst_rst_n || !src_rst_n)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 40)
      fail($sformatf("episode %0d: the crossing did not settle", index));
    else if (src_pending)
      fail($sformatf("episode %0d: src_pending after the crossing settled", index));
    else if (dst_value !== src_value)
      fail($sformatf("episode %0d: destination holds %h, source %h", index, dst_value, src_value));
    else if (kept_value !== src_value)
      fail($sformatf("episode %0d: kept copy holds %h, source %h", index, kept_value, src_value));
    frozen = 1'b0;
  endtask

  // Reset the destination with the source on the ring's clock, let the source change or not during the
  // reset, and measure from the end of the domain reset until the copy holds the source's value, in
  // cycles of the slower clock.
  localparam real RESEND_BOUND = 8.0;
  real resend_worst [3] = '{0.0, 0.0, 0.0};

  task automatic resend_trial(int kind, real destination_half, bit gated);
    real released;
    real cycles;
    int  source_offset;
    int  destination_offset;
    source_offset      = $urandom_range(100);
    destination_offset = $urandom_range(100);
    src_half    = 20.0 * (1.0 + (source_offset - 50) / 1000.0);
    free_half   = destination_half * (1.0 + (destination_offset - 50) / 1000.0);
    gate_always = !gated;
    settle_and_check(-1);
    frozen = 1'b1;
    #($urandom_range(100));
    soft_dst_random = 1'b1;
    if ($urandom_range(1) == 0) begin
      change_percent = 100;
      frozen = 1'b0;
      #($urandom_range(200, 1));
      frozen = 1'b1;
    end
    wait (!dst_rst_n);
    #($urandom_range(600));
    soft_dst_random = 1'b0;
    @(posedge dst_domain_rst_n);
    released = $realtime;
    fork
      wait (dst_value === src_value && dst_rst_n);
      #(4.0 * RESEND_BOUND * 50.0);
    join_any
    disable fork;
    cycles = ($realtime - released) / (2.0 * ((src_half > free_half) ? src_half : free_half));
    resend_worst[kind] = (cycles > resend_worst[kind]) ? cycles : resend_worst[kind];
    if (cycles > RESEND_BOUND)
      fail($sformatf("copy arrived %0.2f slower-clock cycles after the destination reset", cycles));
  endtask

  // Change the source several times with the destination stopped. The first change is loaded into the
  // held word at once, and src_pending then shows whether a newer value waits behind it. Once it has
  // fallen, stop the source clock: the destination must still take the newest value.
  int unsigned pending_trials = 0;
  int unsigned pending_raised = 0;

  task automatic pending_trial();
    logic [WIDTH-1:0] first;
    int               changes;
    int               edges;
    src_half    = pick_half();
    free_half   = pick_half();
    gate_always = $urandom_range(1);
    settle_and_check(-1);
    frozen = 1'b1;
    free_stop = 1'b1;
    #(4.0 * (src_half + free_half));

    // change the source with the destination stopped
    change_percent = 100;
    changes = $urandom_range(8, 1);
    frozen = 1'b0;
    @(posedge src_clk);
    #0.1 first = src_value;
    repeat (changes - 1)
      @(posedge src_clk);
    #0.1 frozen = 1'b1;
    repeat (3)
      @(posedge src_clk);
    #0.1;
    pending_trials++;
    if (src_pending)
      pending_raised++;
    if (src_pending != (src_value != first))
      fail($sformatf("src_pending %b after %0d changes with the destination stopped, newest %h, first %h", src_pending,
                     changes, src_value, first));

    // run the destination until the newest value is sent, then stop the source
    free_stop = 1'b0;
    edges = 0;
    while (src_pending && edges < 100) begin
      @(posedge src_clk);
      #0.1 edges++;
    end
    if (src_pending)
      fail("src_pending still high 100 source cycles after the destination restarted");
    src_stop = 1'b1;
    #(80.0 * free_half + 4.0 * src_half);
    if (dst_value !== src_value)
      fail($sformatf("source stopped with src_pending low: destination holds %h, newest %h", dst_value, src_value));
    src_stop = 1'b0;
  endtask

  initial begin
    int unsigned errors_before;
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("xfer_tb: %0d episodes, seed %0d", episodes, seed);
    presented[0] = 1'b1;
    #50;
    rst_n = 1'b1;

    for (int index = 0; index < episodes; index++) begin
      errors_before  = errors;
      src_half       = pick_half();
      free_half      = pick_half();
      change_percent = $urandom_range(3) == 0 ? 100 : $urandom_range(30);
      gate_always    = $urandom_range(1);
      episode_end    = $realtime + 1000.0 * $urandom_range(20, 2);
      near_capture   = $urandom_range(1);
      fork
        stop_source();
        stop_destination();
        reset_source();
        reset_destination();
        power_on_reset();
        if (near_capture)
          reset_near_capture();
      join
      settle_and_check(index);
      if (errors == errors_before)
        episodes_passed++;
      else
        episodes_failed++;
      if ((index + 1) % 50 == 0)
        $display("xfer_tb: %0d episodes run, %0d captures, %0d soft resets, %0d stops, %0d errors",
                 index + 1, captures, soft_resets, stops, errors);
    end

    // resends to the configuration copies of clk_dsp (gated), clk_ramp and clk_adc
    errors_before = errors;
    for (int trial = 0; trial < 600; trial++)
      resend_trial(trial % 3, (trial % 3 == 0) ? 6.25 : (trial % 3 == 1) ? 10.0 : 25.0, trial % 3 == 0);
    $display("xfer_tb: resent copy within %0.2f, %0.2f and %0.2f slower-clock cycles of the end of a %s",
             resend_worst[0], resend_worst[1], resend_worst[2], "clk_dsp, clk_ramp and clk_adc reset");
    if (errors == errors_before)
      episodes_passed++;
    else
      episodes_failed++;

    // src_pending with the source clock stopped
    errors_before = errors;
    for (int trial = 0; trial < 300; trial++)
      pending_trial();
    $display("xfer_tb: src_pending raised in %0d of %0d trials, the newest value taken with the source stopped in each",
             pending_raised, pending_trials);
    if (errors == errors_before)
      episodes_passed++;
    else
      episodes_failed++;

    $display("xfer_tb: kept copy captured %0d words, %0d of them in a destination soft reset", kept_captures,
             kept_captures_in_reset);
    if (episodes >= 50 && kept_captures_in_reset == 0)
      fail("the kept copy never captured in a soft reset");
    $display("xfer_tb: %0d passed, %0d failed", episodes_passed, episodes_failed);
    $finish;
  end

endmodule
