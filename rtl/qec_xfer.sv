// Held-value crossing with request and acknowledge

module qec_xfer #(
  parameter int WIDTH = 8,
  parameter bit KEEP_COPY = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_por_n,
  input  logic [WIDTH-1:0] src_value,
  output logic             src_busy,
  output logic             src_pending,
  input  logic             dst_clk_free,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_por_n,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_update,
  output logic             dst_pending,
  input  logic             scan_en
);

  logic [WIDTH-1:0] held_q;
  logic             request_q;
  logic             resend_q;
  logic             acknowledge_sync;
  logic             ready_sync;
  logic             closed;
  logic             dirty;
  logic             start;
  logic             request_sync;
  logic             acknowledge_q;
  logic             ready_q;
  logic             capture;
  logic             copy_rst_n;

  // The request toggles once per transfer and the acknowledge copies the request level it captured. Each
  // end is cleared only by its own domain's power-on reset, and rst_n asserts those in every domain at
  // once, so a soft reset of either side never moves them and an acknowledge always belongs to the last
  // request. Both ends hold their reset values until the source starts, so the two releases may come in
  // any order.
  assign closed = (acknowledge_sync == request_q);
  assign dirty  = (src_value != held_q);
  assign start  = closed & (dirty | resend_q);

  // send the held word
  always_ff @(posedge src_clk or negedge src_por_n) begin
    if (!src_por_n)
      request_q <= 1'b0;
    else if (start)
      request_q <= ~request_q;
  end

  // Send again after a reset of this side, and until the destination reports a capture since its own reset.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      resend_q <= 1'b1;
    else if (start)
      resend_q <= ~ready_sync;
    else if (!ready_sync)
      resend_q <= 1'b1;
  end

  qec_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_por_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  qec_sync u_ready_sync (
    .clk   (src_clk),
    .rst_n (src_por_n),
    .d     (ready_q),
    .q     (ready_sync)
  );

  assign src_busy = ~closed | dirty | resend_q;

  // newest value not yet loaded into the held word
  assign src_pending = dirty | resend_q;

  // synchronize the request level
  qec_sync u_request_sync (
    .clk   (dst_clk_free),
    .rst_n (dst_por_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Capture nothing while in reset, unless the copy is kept. A kept copy is cleared by the power-on reset
  // alone and goes on capturing through a soft reset of its domain, so it never falls back to an older
  // word and the source never needs to send it again.
  assign copy_rst_n = KEEP_COPY ? dst_por_n : dst_rst_n;
  assign capture    = (request_sync != acknowledge_q) & (KEEP_COPY | dst_rst_n);

  always_ff @(posedge dst_clk or negedge dst_por_n) begin
    if (!dst_por_n)
      acknowledge_q <= 1'b0;
    else if (capture)
      acknowledge_q <= request_sync;
  end

  always_ff @(posedge dst_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      ready_q    <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= capture;
      if (capture)
        ready_q <= 1'b1;
    end
  end

  // Load the held word at start and the copy at capture, through clock gates for a word of eight bits
  // or more. The copy's gate leaves out the domain reset that capture carries, because that reset also
  // clears the copy, and so keeps the regional reset tree off its enable. It stays open through the
  // power-on reset instead, so that a simulation that starts in reset, with no falling reset edge,
  // still clears the copy at a clock edge. The held word's gate is open then already.
  if (WIDTH >= 8) begin : g_gated
    logic held_clock;
    logic value_clock;

    qec_clock_gate u_held_gate (
      .clk         (src_clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock or negedge src_por_n) begin
      if (!src_por_n)
        held_q <= '0;
      else
        held_q <= src_value;
    end

    qec_clock_gate u_dst_value_gate (
      .clk         (dst_clk),
      .enable      ((request_sync != acknowledge_q) | ~dst_por_n),
      .test_enable (scan_en),
      .gated_clk   (value_clock)
    );

    always_ff @(posedge value_clock or negedge copy_rst_n) begin
      if (!copy_rst_n)
        dst_value <= '0;
      else
        dst_value <= held_q;
    end
  end else begin : g_plain
    always_ff @(posedge src_clk or negedge src_por_n) begin
      if (!src_por_n)
        held_q <= '0;
      else if (start)
        held_q <= src_value;
    end

    always_ff @(posedge dst_clk or negedge copy_rst_n) begin
      if (!copy_rst_n)
        dst_value <= '0;
      else if (capture)
        dst_value <= held_q;
    end
  end

  // wake a gated destination clock
  assign dst_pending = capture;

endmodule
