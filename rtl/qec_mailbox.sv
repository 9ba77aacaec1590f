// Newest-word crossing

module qec_mailbox #(
  parameter int WIDTH = 8
) (
  input  logic                  src_clk,
  input  logic                  src_por_n,
  input  logic                  src_write,
  input  logic [WIDTH-1:0]      src_word,
  output logic [7:0][WIDTH-1:0] src_slots,
  input  logic                  dst_clk_free,
  input  logic                  dst_clk,
  input  logic                  dst_por_n,
  output logic [WIDTH-1:0]      dst_value,
  output logic                  dst_update,
  output logic                  dst_pending,
  input  logic                  scan_en
);

  logic            reading_sync;
  logic            write_pair;
  logic [1:0]      write_index;
  logic [1:0][1:0] index_q;
  logic            latest_q;
  logic [1:0][1:0] index_sync;
  logic            latest_sync;
  logic            reading_q;
  logic [1:0]      seen_index_q;
  logic [1:0]      step_q;
  logic            change;
  logic            capture;
  logic [2:0]      read_slot;
  logic            value_clock;

  // The source never waits for the destination, so a word written at the last edge before its clock
  // stops still reaches the destination. The words go into two pairs of four slots. The destination
  // names the pair that it reads, and the source writes the other pair, in the next slot of that pair.
  // The destination looks up the newest slot of its pair only after it has named the pair, and the
  // source may still write that pair at the three edges in which it has not yet seen the name, which
  // fill the other three slots and never the one being read.
  qec_sync u_reading_sync (
    .clk   (src_clk),
    .rst_n (src_por_n),
    .d     (reading_q),
    .q     (reading_sync)
  );

  assign write_pair  = ~reading_sync;
  assign write_index = {index_q[write_pair][0], ~index_q[write_pair][1]};

  // step the newest slot of the pair in Gray code, and mark the pair newest
  always_ff @(posedge src_clk or negedge src_por_n) begin
    if (!src_por_n) begin
      index_q  <= '0;
      latest_q <= 1'b0;
    end else if (src_write) begin
      index_q[write_pair] <= write_index;
      latest_q            <= write_pair;
    end
  end

  // write the slots through a clock gate each
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] held_q;

    qec_clock_gate u_slot_gate (
      .clk         (src_clk),
      .enable      (src_write & ({write_pair, write_index} == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge src_por_n) begin
      if (!src_por_n)
        held_q <= '0;
      else
        held_q <= src_word;
    end

    assign src_slots[slot] = held_q;
  end

  // synchronize the newest pair and each pair's newest slot
  qec_sync #(.WIDTH(4)) u_index_sync (
    .clk   (dst_clk_free),
    .rst_n (dst_por_n),
    .d     (index_q),
    .q     (index_sync)
  );

  qec_sync u_latest_sync (
    .clk   (dst_clk_free),
    .rst_n (dst_por_n),
    .d     (latest_q),
    .q     (latest_sync)
  );

  // Read when the newest pair is not the named one, or when the named pair's slot number has moved since
  // the last copy. The newest pair changes only once the source has seen the name, so it never comes
  // back to an old value unseen, and the named pair takes at most three writes after the copy, too few
  // for its Gray number to come back. The other pair's number is left out, since four writes bring it
  // back and the newest pair's move reports them. The pair is named at step 0 and its newest slot is
  // read at step 3, from a slot number sampled after the name left, so the source has either seen the
  // name or is still in its three edges.
  assign change  = (latest_sync != reading_q) | (index_sync[reading_q] != seen_index_q);
  assign capture = (step_q == 2'd3);

  always_ff @(posedge dst_clk or negedge dst_por_n) begin
    if (!dst_por_n) begin
      step_q       <= '0;
      reading_q    <= 1'b0;
      seen_index_q <= '0;
    end else if (step_q != 2'd0) begin
      step_q <= step_q + 2'd1;
      if (capture)
        seen_index_q <= index_sync[reading_q];
    end else if (change) begin
      step_q    <= 2'd1;
      reading_q <= latest_sync;
    end
  end

  // copy the newest word of the named pair
  assign read_slot = {reading_q, index_sync[reading_q]};

  always_ff @(posedge dst_clk or negedge dst_por_n) begin
    if (!dst_por_n)
      dst_update <= 1'b0;
    else
      dst_update <= capture;
  end

  qec_clock_gate u_dst_value_gate (
    .clk         (dst_clk),
    .enable      (capture | ~dst_por_n),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock or negedge dst_por_n) begin
    if (!dst_por_n)
      dst_value <= '0;
    else
      dst_value <= src_slots[read_slot];
  end

  // wake a gated destination clock
  assign dst_pending = change | (step_q != 2'd0);

endmodule
