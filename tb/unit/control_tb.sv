// Reset, clock gate, wake and fetch target testbench

module control_tb;

  // the wake hold counts eight idle cycles, and its registered enable adds one edge
  localparam int HOLD_EDGES = 9;

  int unsigned errors = 0;
  int unsigned checks_passed = 0;
  int unsigned checks_failed = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  task automatic report(string name, int errors_before);
    if (errors == errors_before) begin
      checks_passed++;
      $display("control_tb: %-48s passed", name);
    end else begin
      checks_failed++;
      $display("control_tb: %-48s FAILED", name);
    end
  endtask

  // clocks
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ramp = 1'b0;
  logic clk_ring = 1'b0;
  bit   adc_stop = 1'b0;
  bit   ramp_stop = 1'b0;

  always #6.25 clk_dsp = ~clk_dsp;
  always #20.0 clk_ring = ~clk_ring;

  initial forever begin
    if (ramp_stop)
      wait (!ramp_stop);
    #10.0 clk_ramp = ~clk_ramp;
  end

  initial forever begin
    if (adc_stop)
      wait (!adc_stop);
    #25.0 clk_adc = ~clk_adc;
  end

  // clock and reset block
  logic       rst_n = 1'b0;
  logic       scan_mode = 1'b0;
  logic       soft_reset_dsp = 1'b0;
  logic       soft_reset_adc = 1'b0;
  logic       soft_reset_ramp = 1'b0;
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
    .scan_mode        (scan_mode),
    .soft_reset_dsp   (soft_reset_dsp),
    .soft_reset_adc   (soft_reset_adc),
    .soft_reset_ramp  (soft_reset_ramp),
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

  // wake logic on the free clock
  logic gate_enable = 1'b0;
  logic activity = 1'b0;
  logic stop_request = 1'b0;
  logic stop_ack;

  qec_dsp_wake u_wake (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_aon_n),
    .gate_enable     (gate_enable),
    .fifo_pending    (activity),
    .discard_pending (1'b0),
    .config_pending  (1'b0),
    .event_pending   (1'b0),
    .fetch_pending   (1'b0),
    .work_busy       (1'b0),
    .stop_request    (stop_request),
    .stop_ack        (stop_ack),
    .clock_enable    (dsp_clock_enable)
  );

  // fetch target on the gated clock
  qec_pkg::fetch_request_t  request_value = '0;
  logic                     request_update = 1'b0;
  logic                     read_request;
  logic [11:0]              read_address;
  logic                     read_done = 1'b0;
  logic [31:0]              read_data = '0;
  qec_pkg::fetch_response_t response_value;
  logic                     target_busy;

  qec_fetch_target u_target (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_region_n[2]),
    .por_n          (rst_dsp_aon_n),
    .request_value  (request_value),
    .request_update (request_update),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_data      (read_data),
    .response_value (response_value),
    .busy           (target_busy),
    .scan_en        (1'b0)
  );

  // a bank commit from a gated clk_dsp register to clk_ramp, its source end on the free clock
  logic [15:0] commit_word = '0;
  logic [15:0] commit_next = '0;
  logic        commit_load = 1'b0;
  logic [15:0] commit_ramp;
  logic        commit_busy;

  always @(posedge clk_dsp_gated)
    if (commit_load)
      commit_word <= commit_next;

  qec_xfer #(.WIDTH(16), .KEEP_COPY(1'b1)) u_commit (
    .src_clk      (clk_dsp),
    .src_rst_n    (rst_dsp_region_n[2]),
    .src_por_n    (rst_dsp_aon_n),
    .src_value    (commit_word),
    .src_busy     (commit_busy),
    .dst_clk_free (clk_ramp),
    .dst_clk      (clk_ramp),
    .dst_rst_n    (rst_ramp_n),
    .dst_por_n    (rst_ramp_por_n),
    .dst_value    (commit_ramp),
    .dst_update   (),
    .dst_pending  (),
    .scan_en      (1'b0)
  );

  // gated edges since a mark
  int gated_edges = 0;

  always @(posedge clk_dsp_gated) gated_edges++;

  // Reset outputs may change only at an edge of their own clock, or with rst_n or scan_mode: each is
  // sampled just after an edge and must be unchanged when the next edge comes.
  int async_events = 0;

  always @(rst_n or scan_mode) async_events++;

  logic [5:0] dsp_seen;
  logic [1:0] adc_seen;
  logic [1:0] ramp_seen;
  logic       ring_seen;
  int         dsp_mark;
  int         adc_mark;
  int         ramp_mark;
  int         ring_mark;

  always @(posedge clk_dsp) begin
    if (dsp_mark == async_events && {rst_dsp_aon_n, rst_dsp_n, rst_dsp_region_n[0], rst_dsp_region_n[3],
                                     1'b0, 1'b0} !== dsp_seen)
      fail("a clk_dsp reset changed between edges");
    #0.5;
    dsp_seen = {rst_dsp_aon_n, rst_dsp_n, rst_dsp_region_n[0], rst_dsp_region_n[3], 1'b0, 1'b0};
    dsp_mark = async_events;
  end

  always @(posedge clk_adc) begin
    if (adc_mark == async_events && {rst_adc_n, rst_adc_por_n} !== adc_seen)
      fail("a clk_adc reset changed between edges");
    #0.5;
    adc_seen = {rst_adc_n, rst_adc_por_n};
    adc_mark = async_events;
  end

  always @(posedge clk_ramp) begin
    if (ramp_mark == async_events && {rst_ramp_n, rst_ramp_por_n} !== ramp_seen)
      fail("a clk_ramp reset changed between edges");
    #0.5;
    ramp_seen = {rst_ramp_n, rst_ramp_por_n};
    ramp_mark = async_events;
  end

  always @(posedge clk_ring) begin
    if (ring_mark == async_events && rst_ring_n !== ring_seen)
      fail("the clk_ring reset changed between edges");
    #0.5;
    ring_seen = rst_ring_n;
    ring_mark = async_events;
  end

  function automatic logic [9:0] resets();
    return {rst_dsp_aon_n, rst_dsp_n, rst_dsp_region_n, rst_adc_n, rst_adc_por_n, rst_ramp_n,
            rst_ramp_por_n};
  endfunction

  // count rising edges of a clock until a reset output reaches a value
  function automatic logic probe(string name);
    case (name)
      "dsp_aon":    return rst_dsp_aon_n;
      "dsp":        return rst_dsp_n;
      "region0":    return rst_dsp_region_n[0];
      "region3":    return rst_dsp_region_n[3];
      "adc":        return rst_adc_n;
      "ramp":       return rst_ramp_n;
      default:      return 1'bx;
    endcase
  endfunction

  task automatic edges_until(string clock, string name, logic target, int limit, output int count);
    count = 0;
    while (probe(name) !== target && count <= limit) begin
      case (clock)
        "adc":   @(posedge clk_adc);
        "ramp":  @(posedge clk_ramp);
        default: @(posedge clk_dsp);
      endcase
      #0.1;
      count++;
    end
  endtask

  // width of every gated clock pulse
  real gated_rise = 0.0;

  always @(posedge clk_dsp_gated) gated_rise = $realtime;

  always @(negedge clk_dsp_gated)
    if ($realtime - gated_rise < 6.2)
      fail($sformatf("gated clock pulse of %0.2f ns", $realtime - gated_rise));

  initial begin
    int errors_before;
    int count;
    int enabled;

    // power-on reset asserted and released
    errors_before = errors;
    #1;
    if (resets() !== '0 || rst_ring_n !== 1'b0)
      fail("resets not asserted by rst_n");
    #100.3;
    rst_n = 1'b1;
    edges_until("dsp", "dsp_aon", 1'b1, 10, count);
    if (count != 2)
      fail($sformatf("rst_dsp_aon_n released after %0d edges", count));
    edges_until("dsp", "region0", 1'b1, 10, count);
    if (count != 1)
      fail($sformatf("regional resets released %0d edges after the domain reset", count));
    edges_until("adc", "adc", 1'b1, 10, count);
    #200;
    if (resets() !== '1 || rst_ring_n !== 1'b1)
      fail("resets not released");
    report("power-on reset", errors_before);

    // rst_n asserts every reset at once, without a clock edge
    errors_before = errors;
    #3.1;
    rst_n = 1'b0;
    #0.1;
    if (resets() !== '0 || rst_ring_n !== 1'b0)
      fail("resets not asserted at once");
    #50;
    rst_n = 1'b1;
    #300;
    report("rst_n asserts at once", errors_before);

    // clk_dsp soft reset leaves the always-on reset alone
    errors_before = errors;
    #2.2;
    soft_reset_dsp = 1'b1;
    edges_until("dsp", "dsp", 1'b0, 10, count);
    if (count != 4)
      fail($sformatf("clk_dsp soft reset took %0d edges", count));
    if (rst_dsp_region_n !== 4'b0000)
      fail("regional resets not asserted with the domain reset");
    if (rst_dsp_aon_n !== 1'b1 || rst_adc_n !== 1'b1)
      fail("clk_dsp soft reset reached another reset");
    #100.7;
    soft_reset_dsp = 1'b0;
    edges_until("dsp", "dsp", 1'b1, 10, count);
    if (count != 4)
      fail($sformatf("clk_dsp soft reset released after %0d edges", count));
    edges_until("dsp", "region3", 1'b1, 10, count);
    if (count != 1)
      fail("regional resets not released one edge later");
    report("clk_dsp soft reset", errors_before);

    // clk_adc soft reset while clk_adc is stopped takes effect after restart
    errors_before = errors;
    // the generator finishes its current half period, so the clock stops low
    @(posedge clk_adc);
    #3;
    adc_stop = 1'b1;
    #30;
    soft_reset_adc = 1'b1;
    #400;
    if (rst_adc_n !== 1'b1)
      fail("clk_adc reset changed while its clock was stopped");
    adc_stop = 1'b0;
    edges_until("adc", "adc", 1'b0, 10, count);
    if (count != 4)
      fail($sformatf("clk_adc soft reset took %0d edges after restart", count));
    if (rst_adc_por_n !== 1'b1)
      fail("clk_adc soft reset reached rst_adc_por_n");
    soft_reset_adc = 1'b0;
    edges_until("adc", "adc", 1'b1, 10, count);
    report("clk_adc soft reset with its clock stopped", errors_before);

    // clk_ramp soft reset
    errors_before = errors;
    soft_reset_ramp = 1'b1;
    edges_until("ramp", "ramp", 1'b0, 10, count);
    if (count != 4 || rst_ramp_por_n !== 1'b1)
      fail("clk_ramp soft reset wrong");
    soft_reset_ramp = 1'b0;
    edges_until("ramp", "ramp", 1'b1, 10, count);
    report("clk_ramp soft reset", errors_before);

    // scan mode: every reset follows rst_n and the gate is open
    errors_before = errors;
    gate_enable = 1'b1;
    repeat (30) @(posedge clk_dsp);
    #1;
    if (dsp_clock_enable !== 1'b0)
      fail("gate not closed when idle");
    scan_mode = 1'b1;
    soft_reset_dsp = 1'b1;
    repeat (8) @(posedge clk_dsp);
    #1;
    if (resets() !== '1 || rst_ring_n !== 1'b1)
      fail("a reset does not follow rst_n in scan mode");
    count = 0;
    repeat (4) begin
      @(posedge clk_dsp);
      #0.1;
      if (clk_dsp_gated === 1'b1)
        count++;
    end
    if (count != 4)
      fail("gate not open in scan mode");
    #2.3;
    rst_n = 1'b0;
    #0.1;
    if (resets() !== '0 || rst_ring_n !== 1'b0)
      fail("scan-mode resets do not follow rst_n down");
    #20;
    rst_n = 1'b1;
    #0.1;
    if (resets() !== '1 || rst_ring_n !== 1'b1)
      fail("scan-mode resets do not follow rst_n up");
    soft_reset_dsp = 1'b0;
    scan_mode = 1'b0;
    repeat (12) @(posedge clk_dsp);
    report("scan-mode bypass", errors_before);

    // gate: open while gate_enable is 0, closed when idle, open on activity plus 8 cycles
    errors_before = errors;
    gate_enable = 1'b0;
    repeat (20) @(posedge clk_dsp);
    #1;
    if (dsp_clock_enable !== 1'b1)
      fail("gate closed although gating is off");
    gate_enable = 1'b1;
    repeat (20) @(posedge clk_dsp);
    #1;
    if (dsp_clock_enable !== 1'b0)
      fail("idle gate not closed");
    activity = 1'b1;
    @(posedge clk_dsp);
    #1;
    if (dsp_clock_enable !== 1'b1)
      fail("gate not opened by activity");
    repeat (5) @(posedge clk_dsp);
    #1;
    activity = 1'b0;
    enabled = 0;
    repeat (20) begin
      @(posedge clk_dsp);
      #0.1;
      if (clk_dsp_gated === 1'b1)
        enabled++;
    end
    $display("control_tb: %0d gated edges after the last cycle with activity", enabled);
    if (enabled != HOLD_EDGES)
      fail($sformatf("gate gave %0d edges after the last cycle with activity, expected %0d", enabled,
                     HOLD_EDGES));
    report("root gate and wake", errors_before);

    // a commit waiting for a stopped clk_ramp lets the gate close, and completes with the gate closed
    errors_before = errors;
    @(posedge clk_ramp);
    #3;
    ramp_stop = 1'b1;
    #30;
    activity = 1'b1;
    repeat (3) @(posedge clk_dsp);
    #1;
    commit_next = 16'hA5C3;
    commit_load = 1'b1;
    @(posedge clk_dsp);
    #1;
    commit_load = 1'b0;
    activity = 1'b0;
    gated_edges = 0;
    repeat (40) @(posedge clk_dsp);
    #1;
    if (gated_edges != HOLD_EDGES)
      fail($sformatf("gate gave %0d edges with a commit waiting, expected %0d", gated_edges, HOLD_EDGES));
    if (commit_word !== 16'hA5C3 || commit_busy !== 1'b1 || commit_ramp === 16'hA5C3)
      fail("commit not waiting for the stopped clk_ramp");
    stop_request = 1'b1;
    repeat (8) @(posedge clk_dsp);
    #1;
    if (stop_ack !== 1'b1)
      fail("stop not acknowledged with a commit waiting");
    gated_edges = 0;
    ramp_stop = 1'b0;
    repeat (40) @(posedge clk_dsp);
    #1;
    if (commit_ramp !== 16'hA5C3 || commit_busy !== 1'b0)
      fail($sformatf("commit not delivered after clk_ramp restarted: %h, busy %b", commit_ramp, commit_busy));
    if (gated_edges != 0)
      fail($sformatf("gate gave %0d edges while the commit completed", gated_edges));
    stop_request = 1'b0;
    repeat (5) @(posedge clk_dsp);
    report("commit across a stopped clk_ramp", errors_before);

    // stop request: closes once idle, holds against new work, then releases
    errors_before = errors;
    activity = 1'b1;
    stop_request = 1'b1;
    repeat (20) @(posedge clk_dsp);
    #1;
    if (stop_ack !== 1'b0)
      fail("stop acknowledged while busy");
    activity = 1'b0;
    repeat (16) @(posedge clk_dsp);
    #1;
    if (stop_ack !== 1'b1 || dsp_clock_enable !== 1'b0)
      fail("stop not acknowledged when idle");
    activity = 1'b1;
    repeat (10) @(posedge clk_dsp);
    #1;
    if (stop_ack !== 1'b1 || dsp_clock_enable !== 1'b0)
      fail("gate opened during a stop");
    stop_request = 1'b0;
    repeat (5) @(posedge clk_dsp);
    #1;
    if (stop_ack !== 1'b0 || dsp_clock_enable !== 1'b1)
      fail("stop not released");
    activity = 1'b0;
    gate_enable = 1'b0;
    repeat (5) @(posedge clk_dsp);
    report("stop request", errors_before);

    // fetch target: one read at a time, answer with the tag
    errors_before = errors;
    @(posedge clk_dsp);
    #1;
    request_value  = '{tag: 4'h5, address: 12'h123};
    request_update = 1'b1;
    @(posedge clk_dsp);
    #1;
    request_update = 1'b0;
    @(posedge clk_dsp);
    #1;
    if (read_request !== 1'b1 || read_address !== 12'h123 || target_busy !== 1'b1)
      fail("read not issued");
    @(posedge clk_dsp);
    #1;
    if (read_request !== 1'b0)
      fail("read request longer than one cycle");
    request_value  = '{tag: 4'h6, address: 12'h456};
    request_update = 1'b1;
    @(posedge clk_dsp);
    #1;
    request_update = 1'b0;
    repeat (3) @(posedge clk_dsp);
    #1;
    if (read_request !== 1'b0)
      fail("second read issued while the first is open");
    read_done = 1'b1;
    read_data = 32'hCAFE_0001;
    @(posedge clk_dsp);
    #1;
    read_done = 1'b0;
    if (response_value !== {4'h5, 1'b0, 32'hCAFE_0001})
      fail($sformatf("response %h", response_value));
    @(posedge clk_dsp);
    #1;
    if (read_request !== 1'b1 || read_address !== 12'h456)
      fail("waiting read not issued after the first");
    @(posedge clk_dsp);
    #1;
    read_done = 1'b1;
    read_data = 32'h0000_BEEF;
    @(posedge clk_dsp);
    #1;
    read_done = 1'b0;
    @(posedge clk_dsp);
    #1;
    if (response_value !== {4'h6, 1'b0, 32'h0000_BEEF} || target_busy !== 1'b0)
      fail("second response wrong or still busy");
    soft_reset_dsp = 1'b1;
    wait (!rst_dsp_region_n[2]);
    #0.1;
    if (response_value !== '0)
      fail("response not cleared by reset");
    soft_reset_dsp = 1'b0;
    repeat (8) @(posedge clk_dsp);
    report("fetch target", errors_before);

    $display("control_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
