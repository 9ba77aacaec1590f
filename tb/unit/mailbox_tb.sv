// Newest-word crossing testbench

module mailbox_tb;

  localparam int WIDTH = 32;
  localparam real TORN_FLOOR = 10.0;
  localparam int DELIVERY_BOUND = 10;
  localparam int QUIET_EDGES = 20;

  int unsigned episodes = 4000;
  int unsigned seed = 1;
  int unsigned episodes_passed = 0;
  int unsigned episodes_failed = 0;
  int unsigned errors = 0;
  int unsigned error_lines [string];

  // coverage
  int unsigned writes = 0;
  int unsigned names = 0;
  int unsigned copies = 0;
  int unsigned src_stops = 0;
  int unsigned src_stops_after_write = 0;
  int unsigned dst_stops = 0;
  int unsigned dst_stops_after_name = 0;
  int unsigned gate_holds = 0;
  int unsigned gate_holds_in_read = 0;
  int unsigned resets = 0;
  int unsigned split_captures = 0;
  int unsigned named_pair_writes_seen [4];
  real         closest_write = 1.0e9;
  int          delivery_worst = 0;

  // Errors are counted by check, and the first five of each are printed.
  task automatic fail(string check, string message);
    errors++;
    if (!error_lines.exists(check))
      error_lines[check] = 0;
    error_lines[check]++;
    if (error_lines[check] <= 5)
      $display("ERROR at %0.3f ns: %s: %s (source period %0.3f, destination %0.3f, path bound %0.3f, gate mode %0d)",
               $realtime, check, message, 2.0 * src_half, 2.0 * free_half, path_bound, gate_mode);
  endtask

  // run clocks that stop and restart at any phase
  logic src_clk = 1'b0;
  logic free_clk = 1'b0;
  real  src_half = 10.0;
  real  free_half = 5.0;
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

  // release the power-on reset through each domain's synchronizer
  logic rst_n = 1'b0;
  logic src_por_n;
  logic dst_por_n;

  qec_reset_sync u_src_reset (
    .clk          (src_clk),
    .rst_n        (rst_n),
    .soft_reset   (1'b0),
    .scan_mode    (1'b0),
    .domain_rst_n (),
    .por_rst_n    (src_por_n)
  );

  qec_reset_sync u_dst_reset (
    .clk          (free_clk),
    .rst_n        (rst_n),
    .soft_reset   (1'b0),
    .scan_mode    (1'b0),
    .domain_rst_n (),
    .por_rst_n    (dst_por_n)
  );

  // Destination clock gate. Mode 0 keeps it open, mode 1 holds it for eight edges after the last
  // pending cycle as clk_dsp's wake control does, and mode 2 follows dst_pending alone. A hold-off
  // closes it whatever dst_pending says, as a clk_dsp stop does.
  logic       dst_clk;
  logic       dst_pending;
  logic       gate_enable_q;
  logic [3:0] hold_q;
  int         gate_mode = 0;
  bit         gate_held_off = 1'b0;

  always_ff @(posedge free_clk or negedge dst_por_n) begin
    if (!dst_por_n) begin
      gate_enable_q <= 1'b1;
      hold_q        <= '0;
    end else begin
      hold_q        <= dst_pending ? 4'd8 : (hold_q != 0 ? hold_q - 4'd1 : 4'd0);
      gate_enable_q <= !gate_held_off && (gate_mode == 0 || dst_pending || (gate_mode == 1 && hold_q != 0));
    end
  end

  qec_clock_gate u_gate (
    .clk         (free_clk),
    .enable      (gate_enable_q),
    .test_enable (1'b0),
    .gated_clk   (dst_clk)
  );

  // write words that carry their rising count and a tag of it
  logic                  src_write = 1'b0;
  logic [WIDTH-1:0]      src_word = '0;
  logic [7:0][WIDTH-1:0] src_slots;
  logic [WIDTH-1:0]      dst_value;
  logic                  dst_update;
  int unsigned           write_count = 0;
  int unsigned           write_percent = 50;
  bit                    frozen = 1'b0;

  function automatic logic [WIDTH-1:0] word_of(int unsigned count);
    logic [31:0] mixed;
    mixed = count * 32'h9E37_79B1;
    return {count[23:0], mixed[31:24] ^ 8'hA5};
  endfunction

  function automatic bit word_valid(logic [WIDTH-1:0] word);
    return word == '0 || (word == word_of(word[31:8]) && word[31:8] <= write_count);
  endfunction

  always @(negedge src_clk) begin
    src_write = !frozen && ($urandom_range(99) < write_percent);
    src_word  = word_of(write_count + 1);
  end

  qec_mailbox #(.WIDTH(WIDTH)) dut (
    .src_clk      (src_clk),
    .src_por_n    (src_por_n),
    .src_write    (src_write),
    .src_word     (src_word),
    .src_slots    (src_slots),
    .dst_clk_free (free_clk),
    .dst_clk      (dst_clk),
    .dst_por_n    (dst_por_n),
    .dst_value    (dst_value),
    .dst_update   (dst_update),
    .dst_pending  (dst_pending),
    .scan_en      (1'b0)
  );

  // Every crossing bit reaches its synchronizer after a delay of its own, up to the bound that the
  // crossing constraints set for it (the faster clock's period), so bits that change at one edge can be
  // taken at different edges, as on silicon. Each bit's changes arrive in order and never at one time.
  real        path_bound = 0.0;
  logic [5:0] path_launch;
  logic [5:0] path_arrived = '0;
  real        path_due [6] = '{default: 0.0};

  assign path_launch = {dut.reading_q, dut.latest_q, dut.index_q};

  function automatic real pick_delay();
    case ($urandom_range(2))
      0:       return 0.0;
      1:       return path_bound;
      default: return path_bound * $urandom_range(1000) / 1000.0;
    endcase
  endfunction

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_path
    always @(path_launch[bit_index]) begin
      logic value;
      real  delay;
      value = path_launch[bit_index];
      delay = pick_delay();
      if ($realtime + delay <= path_due[bit_index])
        delay = path_due[bit_index] - $realtime + 0.001;
      path_due[bit_index] = $realtime + delay;
      fork
        begin
          automatic logic carried = value;
          automatic real  carried_delay = delay;
          #(carried_delay) path_arrived[bit_index] = carried;
        end
      join_none
    end
  end

  // feed both synchronizers from the delayed bits
  initial begin
    force dut.u_index_sync.d = path_arrived[3:0];
    force dut.u_latest_sync.d = path_arrived[4];
    force dut.u_reading_sync.d = path_arrived[5];
  end

  // count control words taken with only part of a change
  logic [4:0] launched [4] = '{default: '0};

  always @(path_launch[4:0]) begin
    launched[3] = launched[2];
    launched[2] = launched[1];
    launched[1] = launched[0];
    launched[0] = path_launch[4:0];
  end

  always @(posedge free_clk) begin
    if (dst_por_n && path_arrived[4:0] != launched[0] && path_arrived[4:0] != launched[1] &&
        path_arrived[4:0] != launched[2] && path_arrived[4:0] != launched[3])
      split_captures++;
  end

  // follow each slot's word and write time, and the ones before them
  logic [WIDTH-1:0] slot_word [8];
  real              slot_time [8];
  logic [WIDTH-1:0] slot_word_before [8];
  real              slot_time_before [8];
  real              last_write = 0.0;
  int unsigned      writes_since_reset = 0;
  int               named_pair_writes = 0;
  event             write_edge;

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_word[slot]        = '0;
      slot_time[slot]        = 0.0;
      slot_word_before[slot] = '0;
      slot_time_before[slot] = 0.0;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_watch
    always @(src_slots[slot]) begin
      slot_word_before[slot] = slot_word[slot];
      slot_time_before[slot] = slot_time[slot];
      slot_word[slot]        = src_slots[slot];
      slot_time[slot]        = $realtime;
      if (src_slots[slot] != '0) begin
        if (src_slots[slot] !== word_of(write_count + 1))
          fail("write", $sformatf("slot %0d took %h, the next word is %h", slot, src_slots[slot],
                                  word_of(write_count + 1)));
        write_count++;
        writes++;
        writes_since_reset++;
        last_write = $realtime;
        if (dut.step_q != 2'd0 && 1'(slot >> 2) == dut.reading_q)
          named_pair_writes++;
        ->write_edge;
      end
    end
  end

  // mark the name edges
  event name_edge;

  always @(posedge dst_clk) begin
    if (dst_por_n && dut.step_q == 2'd0 && dut.change) begin
      names++;
      named_pair_writes = 0;
      #0.001 ->name_edge;
    end
  end

  // Each copy must take the whole word that its slot held, from a slot not written within the
  // data-path bound before the copy edge or at it, and must never go back to a word older than one
  // already delivered. The crossing constraints bound held data to the faster clock's period, and the
  // bench never takes less than 10 ns.
  int unsigned delivered = 0;
  real         last_copy = -1.0;

  always @(negedge rst_n)
    delivered = 0;

  always @(posedge dst_clk) begin
    logic [2:0]       slot;
    real              copy_time;
    real              window;
    logic [WIDTH-1:0] held;
    real              held_since;
    int unsigned      count;
    if (dst_por_n && dut.capture) begin
      slot      = dut.read_slot;
      copy_time = $realtime;
      last_copy = copy_time;
      window    = (src_half < free_half ? 2.0 * src_half : 2.0 * free_half);
      window    = window < TORN_FLOOR ? TORN_FLOOR : window;
      copies++;
      named_pair_writes_seen[named_pair_writes > 3 ? 3 : named_pair_writes]++;
      #0.001;
      if (slot_time[slot] <= copy_time) begin
        held       = slot_word[slot];
        held_since = slot_time[slot];
      end else begin
        held       = slot_word_before[slot];
        held_since = slot_time_before[slot];
      end
      if (!word_valid(dst_value))
        fail("torn read", $sformatf("copy %h is no word that was written", dst_value));
      else if (dst_value !== held)
        fail("torn read", $sformatf("copy %h, slot %0d held %h at the copy edge", dst_value, slot, held));
      else if (held != '0 && copy_time - held_since < window)
        fail("torn read", $sformatf("read slot %0d written %0.3f ns before the copy edge, within %0.3f ns", slot,
                                  copy_time - held_since, window));
      if (held != '0 && copy_time - held_since < closest_write)
        closest_write = copy_time - held_since;
      count = dst_value[31:8];
      if (count < delivered)
        fail("older copy", $sformatf("copy went back from word %0d to word %0d", delivered, count));
      else
        delivered = count;
    end
  end

  // check that the copy changes only at a copy edge and dst_update follows it
  logic capture_before = 1'b0;

  always @(dst_value) begin
    if (dst_por_n && rst_n && last_copy != $realtime)
      fail("copy", $sformatf("dst_value changed to %h away from a copy edge", dst_value));
  end

  always @(posedge dst_clk) begin
    if (dst_por_n && dst_update !== capture_before)
      fail("update", $sformatf("dst_update %b after an edge with capture %b", dst_update, capture_before));
    capture_before = dst_por_n && dut.capture;
  end

  // Until a word has been written after rst_n, the copy must be 0 with nothing pending. A write at the
  // very time that rst_n falls is cleared with the slots, so it is not counted.
  always @(negedge rst_n) begin
    resets++;
    #0.001 writes_since_reset = 0;
  end

  always @(negedge free_clk or negedge dst_por_n) begin
    #0.001;
    if (writes_since_reset == 0 || !dst_por_n) begin
      if (dst_value !== '0)
        fail("reset", $sformatf("copy %h after a reset, before any write", dst_value));
      if (dst_pending !== 1'b0)
        fail("reset", "dst_pending after a reset, before any write");
    end
  end

  // pick the clocks and run one episode
  real episode_end;

  function automatic real pick_source_half();
    int offset;
    offset = $urandom_range(100);
    case ($urandom_range(3))
      0:       return 10.0;
      1:       return 10.0 * (1.0 + (offset - 50) / 1000.0);
      default: return 3.0 + $urandom_range(37000) / 1000.0;
    endcase
  endfunction

  function automatic real pick_destination_half();
    case ($urandom_range(5))
      0:       return 5.0;
      1:       return 6.25;
      2:       return 5.0 * (1.0 + $urandom_range(50) / 1000.0);
      default: return 3.0 + $urandom_range(37000) / 1000.0;
    endcase
  endfunction

  task automatic stop_source();
    while ($realtime < episode_end) begin
      #($urandom_range(3000, 20));
      if ($realtime >= episode_end)
        break;
      if ($urandom_range(1) == 0) begin
        fork
          @(write_edge);
          #(episode_end - $realtime);
        join_any
        disable fork;
        if ($realtime >= episode_end)
          break;
        #0.001;
        src_stops_after_write++;
      end
      src_stop = 1'b1;
      src_stops++;
      #($urandom_range(2000, 5));
      src_stop = 1'b0;
    end
  endtask

  task automatic stop_destination();
    while ($realtime < episode_end) begin
      #($urandom_range(3000, 20));
      if ($realtime >= episode_end)
        break;
      if ($urandom_range(1) == 0) begin
        fork
          @(name_edge);
          #(episode_end - $realtime);
        join_any
        disable fork;
        if ($realtime >= episode_end)
          break;
        dst_stops_after_name++;
      end
      free_stop = 1'b1;
      dst_stops++;
      #($urandom_range(2000, 5));
      free_stop = 1'b0;
    end
  endtask

  task automatic hold_gate();
    while ($realtime < episode_end) begin
      #($urandom_range(1500, 10));
      if ($realtime >= episode_end)
        break;
      if ($urandom_range(1) == 0) begin
        fork
          @(name_edge);
          #(episode_end - $realtime);
        join_any
        disable fork;
        if ($realtime >= episode_end)
          break;
      end
      if (dut.step_q != 2'd0)
        gate_holds_in_read++;
      gate_held_off = 1'b1;
      gate_holds++;
      #($urandom_range(1000, 5));
      gate_held_off = 1'b0;
    end
  endtask

  task automatic power_on_reset();
    if ($urandom_range(9) == 0) begin
      #($urandom_range(int'(episode_end - $realtime)));
      rst_n = 1'b0;
      #($urandom_range(100, 2));
      rst_n = 1'b1;
    end
  endtask

  // With writes stopped, the copy must hold the last word within DELIVERY_BOUND destination edges of
  // the clock running again, with dst_pending low from then on. A name records a control word two
  // synchronizer stages old, so the last word can need one more read after the one that copies it.
  task automatic settle_and_check(int index);
    logic [WIDTH-1:0] last_word;
    int               edges;
    bit               arrived;
    frozen        = 1'b1;
    rst_n         = 1'b1;
    free_stop     = 1'b0;
    gate_held_off = 1'b0;

    // let src_write fall at a falling source edge, away from any rising one
    src_stop = 1'b0;
    @(negedge src_clk);
    #0.01;
    src_stop  = ($urandom_range(1) == 0);
    last_word = (writes_since_reset == 0) ? '0 : word_of(write_count);
    edges     = 0;
    arrived   = 1'b0;
    while (!arrived && edges < 4 * DELIVERY_BOUND) begin
      @(negedge free_clk);
      edges++;
      #0.001;
      arrived = dst_por_n && dst_value === last_word && !dst_pending;
    end
    if (!arrived)
      fail("last word", $sformatf("episode %0d: copy %h, pending %b, %0d destination edges after writes stopped, last word %h",
                                index, dst_value, dst_pending, edges, last_word));
    else if (edges > DELIVERY_BOUND)
      fail("last word", $sformatf("episode %0d: last word %h arrived %0d destination edges after writes stopped", index,
                                last_word, edges));
    if (arrived && edges > delivery_worst)
      delivery_worst = edges;
    repeat (arrived ? QUIET_EDGES : 0) begin
      @(negedge free_clk);
      #0.001;
      if (dst_value !== last_word || dst_pending)
        fail("last word", $sformatf("episode %0d: copy %h, pending %b after the last word %h had arrived", index,
                                  dst_value, dst_pending, last_word));
    end
    src_stop = 1'b0;
    frozen   = 1'b0;
  endtask

  initial begin
    int unsigned errors_before;
    real         faster;
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("mailbox_tb: %0d episodes, seed %0d", episodes, seed);
    #30;
    rst_n = 1'b1;

    for (int index = 0; index < episodes; index++) begin
      errors_before = errors;
      src_half      = pick_source_half();
      free_half     = pick_destination_half();
      faster        = (src_half < free_half) ? 2.0 * src_half : 2.0 * free_half;
      path_bound    = ($urandom_range(3) == 0) ? 0.0 : faster;
      gate_mode     = $urandom_range(2);
      write_percent = ($urandom_range(3) == 0) ? 100 : $urandom_range(60, 1);
      episode_end   = $realtime + 100.0 * $urandom_range(40, 2);
      fork
        stop_source();
        stop_destination();
        hold_gate();
        power_on_reset();
        #(episode_end - $realtime);
      join
      settle_and_check(index);
      if (errors == errors_before)
        episodes_passed++;
      else
        episodes_failed++;
      if ((index + 1) % 500 == 0)
        $display("mailbox_tb: %0d episodes run, %0d writes, %0d copies, %0d errors", index + 1, writes, copies, errors);
    end

    $display("mailbox_tb: %0d names, %0d copies, %0d control words taken with part of their changes", names, copies,
             split_captures);
    $display("mailbox_tb: source stops %0d (%0d right after a write), destination stops %0d (%0d right after a name), gate hold-offs %0d (%0d in a read), resets %0d",
             src_stops, src_stops_after_write, dst_stops, dst_stops_after_name, gate_holds, gate_holds_in_read, resets);
    $display("mailbox_tb: reads with 0, 1, 2 and 3 or more writes into the named pair: %0d, %0d, %0d, %0d",
             named_pair_writes_seen[0], named_pair_writes_seen[1], named_pair_writes_seen[2], named_pair_writes_seen[3]);
    $display("mailbox_tb: closest slot write before a copy of it %0.3f ns, last word held within %0d destination edges (bound %0d)",
             closest_write, delivery_worst, DELIVERY_BOUND);

    // fail a run that missed a corner
    if (episodes >= 500 && (src_stops_after_write == 0 || dst_stops_after_name == 0 || gate_holds_in_read == 0 ||
                            split_captures == 0 || named_pair_writes_seen[3] == 0 || resets == 0)) begin
      fail("coverage", "a stop after a write or a name, a hold-off in a read, a part-taken control word, three writes into the named pair or a reset never came");
      episodes_failed++;
    end
    $display("mailbox_tb: %0d passed, %0d failed", episodes_passed, episodes_failed);
    $finish;
  end

endmodule
