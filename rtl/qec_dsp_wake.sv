// clk_dsp wake and idle control

module qec_dsp_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_enable,
  input  logic fifo_pending,
  input  logic discard_pending,
  input  logic config_pending,
  input  logic event_pending,
  input  logic fetch_pending,
  input  logic work_busy,
  input  logic stop_request,
  output logic stop_ack,
  output logic clock_enable
);

  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  logic       activity;
  logic       idle;
  logic [3:0] idle_count_q;
  logic       stop_sync;
  logic       stopped_q;
  logic       stopped_next;
  logic       enable_q;

  // Words sent to another clock wait in crossings whose source ends run on the free clock, so they
  // neither keep the gate open nor hold off a stop.
  assign activity = fifo_pending | discard_pending | config_pending | event_pending | fetch_pending | work_busy;
  assign idle     = ~activity & (idle_count_q == HOLD_CYCLES);

  // count idle cycles, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_count_q <= '0;
    else if (activity)
      idle_count_q <= '0;
    else if (idle_count_q != HOLD_CYCLES)
      idle_count_q <= idle_count_q + 4'd1;
  end

  // synchronize the stop request
  qec_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_request),
    .q     (stop_sync)
  );

  assign stopped_next = stop_sync & (stopped_q | idle);

  // The enable is registered on the free clock so the gate latch sees a clean level for the whole low
  // phase. The register adds one edge to the hold: the gated clock gives nine edges after the last
  // cycle with activity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
      enable_q  <= 1'b1;
    end else begin
      stopped_q <= stopped_next;
      enable_q  <= ~stopped_next & (~gate_enable | activity | (idle_count_q != HOLD_CYCLES));
    end
  end

  assign stop_ack     = stopped_q;
  assign clock_enable = enable_q;

endmodule
