// Ramp unit testbench

`timescale 1ns / 1ps

// Narrow fields are compared through one wide helper, so their zero extension is intended.
/* verilator lint_off WIDTHEXPAND */
// The clocks' and stops' delays come from variables, so they are unknown when the bench is built.
/* verilator lint_off ZERODLY */

module qec_ramp_tb;

  import qec_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int TRIM_LATENCY = 3;

  logic                         clk;
  logic                         rst_n;
  logic                         soft_reset_n;
  logic                         ramp_profile_strobe;
  logic [2:0]                   ramp_profile;
  logic                         ramp_chirp_start;
  ramp_config_t                 config_value;
  commit_t                      commit_value;
  logic                         commit_update;
  logic                         event_write;
  chirp_event_t                 event_word;
  chirp_event_t [7:0]           event_slots;
  chirp_event_t                 event_value;
  chirp_event_t                 event_copy;
  logic                         event_update;
  logic                         event_pending;
  logic                         table_en;
  logic [7:0]                   table_addr;
  logic [31:0]                  table_rdata;
  logic [RECEIVERS-1:0][9:0]    trim;
  logic                         stop_request;
  logic                         stop_ack;
  logic                         fetch_request;
  logic [11:0]                  fetch_address;
  logic                         fetch_done;
  logic [31:0]                  fetch_data;

  logic [31:0] table_words [256];
  logic        read_stage1_en;
  logic [7:0]  read_stage1_addr;
  logic        read_stage2_en;
  logic [7:0]  read_stage2_addr;

  int cycle;
  int errors;
  int checks;
  int reads;
  int chirps_started;
  int chirps_unapplied;
  int prefetches_late;
  logic [3:0] sequence_number;
  logic       check_taken;
  commit_t    taken_state;
  logic       expected_bank_valid;
  logic       expected_read_bank;

  qec_ramp u_ramp (
    .clk                 (clk),
    .rst_n               (rst_n & soft_reset_n),
    .domain_running      (rst_n & soft_reset_n),
    .por_n               (rst_n),
    .ramp_profile_strobe (ramp_profile_strobe),
    .ramp_profile        (ramp_profile),
    .ramp_chirp_start    (ramp_chirp_start),
    .config_value        (config_value),
    .commit_value        (commit_value),
    .commit_update       (commit_update),
    .event_write         (event_write),
    .event_word          (event_word),
    .event_slots         (event_slots),
    .table_en            (table_en),
    .table_addr          (table_addr),
    .table_rdata         (table_rdata),
    .trim                (trim),
    .stop_request        (stop_request),
    .stop_ack            (stop_ack),
    .fetch_request       (fetch_request),
    .fetch_address       (fetch_address),
    .fetch_done          (fetch_done),
    .fetch_data          (fetch_data),
    .scan_en             (1'b0)
  );

  // run clk_ramp, and a clk_dsp of its own for the mailbox, both with stops
  bit  ramp_stop = 1'b0;
  bit  dsp_stop = 1'b0;
  real dsp_half = 5.0;
  logic dsp_clk = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      if (ramp_stop)
        wait (!ramp_stop);
      #10 clk = ~clk;
    end
  end

  initial forever begin
    if (dsp_stop)
      wait (!dsp_stop);
    #(dsp_half) dsp_clk = ~dsp_clk;
  end

  // carry the events to clk_dsp through the real mailbox
  qec_mailbox #(.WIDTH($bits(chirp_event_t))) u_mailbox (
    .src_clk      (clk),
    .src_por_n    (rst_n),
    .src_write    (event_write),
    .src_word     (event_word),
    .src_slots    (event_slots),
    .dst_clk_free (dsp_clk),
    .dst_clk      (dsp_clk),
    .dst_por_n    (rst_n),
    .dst_value    (event_copy),
    .dst_update   (event_update),
    .dst_pending  (event_pending),
    .scan_en      (1'b0)
  );

  function automatic void fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endfunction

  // table port: request in cycle c, data in cycle c+3, held until the next read
  always @(posedge clk) begin
    read_stage1_en <= table_en;
    read_stage1_addr <= table_addr;
    read_stage2_en <= read_stage1_en;
    read_stage2_addr <= read_stage1_addr;
    if (read_stage2_en) begin
      table_rdata <= table_words[read_stage2_addr];
    end
  end

  // check the table reads and the outputs at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({table_en, stop_ack, fetch_done, trim, event_write, event_word})) begin
        fail("unknown value on an output");
      end
      if (table_en) begin
        reads++;
        if (!expected_bank_valid) begin
          fail($sformatf("table read of 0x%02h for an invalid profile", table_addr));
        end else if (table_addr[7] !== expected_read_bank) begin
          fail($sformatf("table read of 0x%02h from bank %0d, expected bank %0d", table_addr, table_addr[7],
                         expected_read_bank));
        end
      end
    end
    cycle++;
  end

  // next sequence number, 1 to 15, the first after the current one that no slot holds and that is not
  // the last chirp start cut
  function automatic logic [3:0] next_sequence(input logic [3:0] current);
    logic [15:0] used;
    logic [3:0]  candidate;
    used = '0;
    for (int slot = 0; slot < 8; slot++) begin
      used[event_slots[slot].sequence_number] = 1'b1;
    end
    used[event_value.cut_sequence] = 1'b1;
    candidate = current;
    for (int step = 0; step < 15; step++) begin
      candidate = (candidate == 4'd15) ? 4'd1 : candidate + 4'd1;
      if (!used[candidate]) begin
        return candidate;
      end
    end
    return current;
  endfunction

  // keep the last word written, as the mailbox's newest slot holds it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_value <= '0;
    end else if (event_write) begin
      event_value <= event_word;
    end
  end

  // A chirp start is written at its own edge, never cut, with the first number after the current one
  // that no slot holds. Every write changes the word, and after every edge the last word written is the
  // ramp's event and committed state, so no change goes unwritten.
  int writes_at_start;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ramp_chirp_start && soft_reset_n) begin
        writes_at_start += event_write ? 1 : 0;
        if (!event_write) begin
          fail("no event written at a chirp-start edge");
        end
        if (event_word.cut_sequence == event_word.sequence_number) begin
          fail("chirp start written as the last one cut");
        end
        if (event_word.sequence_number !== next_sequence(event_value.sequence_number)) begin
          fail($sformatf("chirp start numbered %0d after %0d, the first number that no slot holds is %0d",
                         event_word.sequence_number, event_value.sequence_number,
                         next_sequence(event_value.sequence_number)));
        end
        for (int slot = 0; slot < 8; slot++) begin
          if (event_slots[slot].sequence_number == event_word.sequence_number) begin
            fail($sformatf("new sequence number %0d is held by slot %0d", event_word.sequence_number, slot));
          end
        end
      end
      if (event_write && event_word === event_value) begin
        fail($sformatf("event %h written again unchanged", event_word));
      end
    end
    #0.5;
    if (rst_n && {event_value.sequence_number, event_value.profile, event_value.bank, event_value.applied,
                  event_value.cut_sequence, event_value.state} !==
                 {u_ramp.sequence_q, u_ramp.event_profile_q, u_ramp.event_bank_q, u_ramp.event_applied_q,
                  u_ramp.cut_sequence_q, u_ramp.committed_q}) begin
      fail($sformatf("last event written %h, the ramp holds %h", event_value,
                     {u_ramp.sequence_q, u_ramp.event_profile_q, u_ramp.event_bank_q, u_ramp.event_applied_q,
                      u_ramp.cut_sequence_q, u_ramp.committed_q}));
    end
  end

  // follow the chirp start that each slot's word and the copy belong to
  int start_index;
  int slot_start [8];
  int copy_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_index = 0;
      slot_start = '{default: 0};
    end else if (event_write) begin
      start_index += u_ramp.chirp_start_now ? 1 : 0;
      slot_start[{u_mailbox.write_pair, u_mailbox.write_index}] = start_index;
    end
  end

  // Each copy that clk_dsp takes of a word of another chirp start than the copy before must carry
  // another number, or the framer would take it for the chirp start that it already holds.
  int copies_checked = 0;

  always @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_start = 0;
    end else if (u_mailbox.capture) begin
      if (slot_start[u_mailbox.read_slot] != copy_start && slot_start[u_mailbox.read_slot] != 0 &&
          u_mailbox.src_slots[u_mailbox.read_slot][$bits(chirp_event_t)-1 -: 4] == event_copy.sequence_number) begin
        fail($sformatf("copy of chirp start %0d carries number %0d, as the copy of chirp start %0d before it",
                       slot_start[u_mailbox.read_slot], event_copy.sequence_number, copy_start));
      end
      copies_checked++;
      copy_start = slot_start[u_mailbox.read_slot];
    end
  end

  // Wait for the copy on clk_dsp to reach the last word written. A wait with clk_ramp running ends 1 ns
  // after a clk_ramp edge, as tick does, so that the next chirp start is set up away from an edge.
  task automatic expect_delivered(input string when);
    int edges;
    edges = 0;
    while (event_copy !== event_value && edges < 40) begin
      @(posedge dsp_clk);
      edges++;
    end
    checks++;
    if (event_copy !== event_value) begin
      fail($sformatf("copy on clk_dsp %h, last event written %h, %s", event_copy, event_value, when));
    end
    if (edges > 0 && !ramp_stop) begin
      tick(1);
    end
  endtask

  // Change the commit just after edge commit_cycle, so that the ramp's copy first samples it at the
  // edge after, and check the state at every edge while a watch is on: the old set before take_cycle,
  // the new one from it on.
  int      commit_cycle;
  commit_t commit_pending;
  bit      watch_on;
  int      take_cycle;
  commit_t watch_old;
  commit_t watch_new;

  always @(posedge clk) begin
    #0.5;
    if (cycle == commit_cycle) begin
      commit_value = commit_pending;
    end
    if (watch_on && rst_n) begin
      expect_equal($sformatf("state %0d edges after the commit was due at edge %0d", cycle - take_cycle, take_cycle),
                   longint'(event_value.state), longint'((cycle >= take_cycle) ? watch_new : watch_old));
    end
  end

  // the chirp start's fields in the event; cut means that the event names its own chirp start as the
  // last one cut
  task automatic expect_start(input string when, input logic [3:0] sequence_value, input logic [2:0] profile,
                              input logic bank, input logic applied, input logic cut);
    expect_equal({"event sequence ", when}, event_value.sequence_number, sequence_value);
    expect_equal({"event profile ", when}, event_value.profile, profile);
    expect_equal({"event bank ", when}, event_value.bank, bank);
    expect_equal({"event applied ", when}, event_value.applied, applied);
    expect_equal({"event cut ", when}, event_value.cut_sequence == event_value.sequence_number, cut);
  endtask

  task automatic tick(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #1;
  endtask

  function automatic longint wrap48(longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic longint sign32(logic [31:0] word);
    return longint'($signed(word));
  endfunction

  // trim code j of a chirp, code ramp_length held after it
  function automatic int model_code(logic bank, logic [2:0] profile, int receiver, int step, int length,
                                    logic applied);
    longint acc0;
    longint acc1;
    longint d2;
    longint offset;
    int base;
    if (!applied) begin
      return 512;
    end
    base = {bank, profile, 2'(receiver), 2'd0};
    acc0 = wrap48(sign32(table_words[base]) <<< 12);
    acc1 = wrap48(sign32(table_words[base + 1]) <<< 8);
    d2 = sign32(table_words[base + 2]);
    for (int index = 0; index < step && index < length; index++) begin
      acc0 = wrap48(acc0 + acc1);
      acc1 = wrap48(acc1 + d2);
    end
    offset = (acc0 + (64'sd1 <<< 31)) >>> 32;
    offset = offset + 512;
    if (offset < 0) begin
      return 0;
    end
    if (offset > 1023) begin
      return 1023;
    end
    return int'(offset);
  endfunction

  // fill a profile's words in both banks
  task automatic fill_words(input logic [2:0] profile, input int style);
    for (int bank = 0; bank < 2; bank++) begin
      for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
        int base;
        base = {1'(bank), profile, 2'(receiver), 2'd0};
        case (style)
          0: begin
            table_words[base] = 32'($signed($urandom_range(0, 1 << 30)) - (1 << 29));
            table_words[base + 1] = 32'($signed($urandom_range(0, 1 << 23)) - (1 << 22));
            table_words[base + 2] = 32'($signed($urandom_range(0, 1 << 27)) - (1 << 26));
          end
          default: begin
            table_words[base] = $urandom;
            table_words[base + 1] = $urandom;
            table_words[base + 2] = $urandom;
          end
        endcase
        table_words[base + 3] = $urandom;
      end
    end
  endtask

  task automatic set_commit(input logic [7:0] valid, input logic [7:0] bank);
    commit_value.valid = valid;
    commit_value.bank = bank;
    commit_update = 1'b1;
    tick(1);
    commit_update = 1'b0;
  endtask

  task automatic strobe(input logic [2:0] profile);
    ramp_profile_strobe = 1'b1;
    ramp_profile = profile;
    tick(1);
    expected_bank_valid = u_ramp.committed_q.valid[profile];
    expected_read_bank = u_ramp.committed_q.bank[profile];
    ramp_profile_strobe = 1'b0;
    ramp_profile = 3'($urandom);
  endtask

  // Run one chirp and check its event and every code, with a strobe for next_profile on its chirp-start
  // edge or one for late_profile on the edge after. With stop_ramp set, clk_ramp stops right after the
  // chirp-start edge until the copy on clk_dsp holds the event.
  task automatic chirp(input logic [2:0] profile, input logic bank, input logic applied, input logic late,
                       input commit_t state, input int extra, input int next_profile = -1,
                       input int late_profile = -1, input bit stop_ramp = 1'b0);
    logic [RECEIVERS-1:0][9:0] previous;
    int length;
    previous = trim;
    length = int'(config_value.ramp_length[profile]);
    ramp_chirp_start = 1'b1;
    if (next_profile >= 0) begin
      ramp_profile_strobe = 1'b1;
      ramp_profile = 3'(next_profile);
    end
    sequence_number = next_sequence(sequence_number);
    #1;
    expect_equal("event_write before E0", event_write, 1);
    expect_equal("written sequence", event_word.sequence_number, sequence_number);
    expect_equal("written profile", event_word.profile, profile);
    expect_equal("written bank", event_word.bank, bank);
    expect_equal("written applied", event_word.applied, applied);
    tick(1);
    expect_start("at E0", sequence_number, profile, bank, applied, 1'b0);
    if (stop_ramp) begin
      ramp_stop = 1'b1;
      expect_delivered("with clk_ramp stopped after E0");
      expect_equal("copy's sequence with clk_ramp stopped after E0", event_copy.sequence_number, sequence_number);
      ramp_stop = 1'b0;
    end
    ramp_chirp_start = 1'b0;
    if (next_profile >= 0) begin
      expected_bank_valid = state.valid[next_profile];
      expected_read_bank = state.bank[next_profile];
      ramp_profile_strobe = 1'b0;
      ramp_profile = 3'($urandom);
    end
    if (late_profile >= 0) begin
      ramp_profile_strobe = 1'b1;
      ramp_profile = 3'(late_profile);
    end
    chirps_started++;
    chirps_unapplied += applied ? 0 : 1;
    prefetches_late += late ? 1 : 0;

    // previous codes hold until the third edge
    for (int edge_index = 1; edge_index < TRIM_LATENCY; edge_index++) begin
      tick(1);
      expect_equal($sformatf("trim held at E%0d", edge_index), longint'(trim), longint'(previous));
      if (edge_index == 1) begin
        expect_start("at E1", sequence_number, profile, bank, applied, 1'b0);
        expect_equal("event state", longint'(event_value.state), longint'(state));
        if (late_profile >= 0) begin
          expected_bank_valid = state.valid[late_profile];
          expected_read_bank = state.bank[late_profile];
          ramp_profile_strobe = 1'b0;
          ramp_profile = 3'($urandom);
        end
      end
      if (edge_index == 2 && check_taken) begin
        expect_equal("state with the held commit at E2", longint'(event_value.state), longint'(taken_state));
      end
    end

    for (int step = 0; step <= length + extra; step++) begin
      tick(1);
      for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
        expect_equal($sformatf("trim%0d at step %0d of %0d", receiver, step, length), trim[receiver],
                     model_code(bank, profile, receiver, step, length, applied));
      end
    end
    if (!dsp_stop) begin
      expect_delivered("at the end of a chirp");
    end
  endtask

  task automatic fetch(input logic [11:0] address, output logic [31:0] data);
    fetch_request = 1'b1;
    fetch_address = address;
    tick(1);
    fetch_request = 1'b0;
    fetch_address = 12'($urandom);
    for (int wait_count = 0; !fetch_done; wait_count++) begin
      if (wait_count > 10) begin
        fail("fetch not answered");
        break;
      end
      tick(1);
    end
    data = fetch_data;
    tick(1);
  endtask

  task automatic fetch_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    fetch(address, data);
    expect_equal(what, data, expected);
  endtask

  task automatic check_counters(input string when);
    fetch_check(12'h005, 32'(chirps_started), {"chirps started ", when});
    fetch_check(12'h006, 32'(chirps_unapplied), {"chirps not applied ", when});
    fetch_check(12'h007, 32'(prefetches_late), {"prefetches late ", when});
  endtask

  initial begin
    commit_t state;
    logic [31:0] data;
    logic cut_bank;
    int chain_gap;
    int chain_span;

    cycle = 0;
    errors = 0;
    checks = 0;
    reads = 0;
    chirps_started = 0;
    chirps_unapplied = 0;
    prefetches_late = 0;
    sequence_number = 0;
    writes_at_start = 0;
    commit_cycle = -1;
    commit_pending = '0;
    watch_on = 1'b0;
    take_cycle = 0;
    watch_old = '0;
    watch_new = '0;
    check_taken = 1'b0;
    taken_state = '0;
    expected_bank_valid = 1'b0;
    expected_read_bank = 1'b0;
    rst_n = 1'b0;
    soft_reset_n = 1'b1;
    ramp_profile_strobe = 1'b0;
    ramp_profile = '0;
    ramp_chirp_start = 1'b0;
    config_value.ramp_enable = 1'b1;
    for (int profile = 0; profile < PROFILES; profile++) begin
      config_value.ramp_length[profile] = 12'(20 + 7 * profile);
      fill_words(3'(profile), 0);
    end
    commit_value = '0;
    commit_update = 1'b0;
    stop_request = 1'b0;
    fetch_request = 1'b0;
    fetch_address = '0;
    table_rdata = $urandom;
    tick(3);
    rst_n = 1'b1;

    // reset state
    $display("reset state");
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      expect_equal($sformatf("trim%0d after reset", receiver), trim[receiver], 512);
    end
    expect_equal("event after reset", longint'(event_value), 0);
    expect_equal("copy on clk_dsp after reset", longint'(event_copy), 0);
    fetch_check(12'h004, 32'd0, "committed state after reset");
    check_counters("after reset");

    // committed state follows outside every window
    $display("commits outside the windows");
    set_commit(8'b0010_0110, 8'b0000_0100);
    tick(1);
    state = '{valid: 8'b0010_0110, bank: 8'b0000_0100};
    expect_equal("event state after a commit", longint'(event_value.state), longint'(state));
    fetch_check(12'h004, 32'h0000_0426, "committed state read");

    // applied chirp with the trim latency measured
    $display("applied chirp, profile 2, bank 1");
    strobe(3'd2);
    tick(60);
    expect_equal("reads of one prefetch", reads, 12);
    chirp(3'd2, 1'b1, 1'b1, 1'b0, state, 3);
    $display("trim latency %0d edges", TRIM_LATENCY);
    for (int address = 0; address < RECEIVERS; address++) begin
      fetch_check(12'(address), {22'd0, trim[address]}, $sformatf("fetched trim%0d", address));
    end

    // ramp_enable low gives neutral codes
    $display("ramp disabled");
    config_value.ramp_enable = 1'b0;
    strobe(3'd1);
    tick(55);
    chirp(3'd1, 1'b0, 1'b0, 1'b0, state, 2);
    config_value.ramp_enable = 1'b1;

    // a profile without valid coefficients gives neutral codes and reads nothing
    $display("invalid profile");
    strobe(3'd2);
    tick(55);
    chirp(3'd2, 1'b1, 1'b1, 1'b0, state, 0);
    reads = 0;
    strobe(3'd3);
    tick(55);
    expect_equal("reads for an invalid profile", reads, 0);
    chirp(3'd3, 1'b0, 1'b0, 1'b0, state, 2);

    // a prefetch still running at the chirp start
    $display("late prefetch");
    strobe(3'd5);
    tick(55);
    chirp(3'd5, 1'b0, 1'b1, 1'b0, state, 0);
    for (int gap = 0; gap < 16; gap++) begin
      strobe(3'd1);
      tick(gap);
      chirp(3'd1, 1'b0, gap >= 15, gap < 15, state, 0);
    end
    check_counters("after late prefetches");

    // a new strobe restarts the prefetch
    $display("prefetch restarted by a new strobe");
    for (int gap = 0; gap < 14; gap++) begin
      strobe(3'd2);
      tick(gap);
      strobe(3'd5);
      tick(40);
      chirp(3'd5, 1'b0, 1'b1, 1'b0, state, 0);
    end

    // a chirp start with no strobe since the last one runs neutral
    $display("chirp start without a strobe");
    chirp(3'd5, 1'b0, 1'b0, 1'b0, state, 2);
    check_counters("after a chirp without a strobe");

    // commits inside the window wait until the chirp start
    $display("commits at every cycle of the window");
    fill_words(3'd6, 0);
    config_value.ramp_length[6] = 12'd12;
    for (int offset = -2; offset < 60; offset++) begin
      commit_t old_state;
      commit_t new_state;
      logic expected_bank;
      old_state = state;
      old_state.valid[6] = 1'b1;
      set_commit(old_state.valid, old_state.bank);
      tick(3);
      new_state = old_state;
      new_state.bank[6] = !old_state.bank[6];
      expected_bank = (offset <= 0) ? new_state.bank[6] : old_state.bank[6];
      for (int step = -2; step < 60; step++) begin
        if (step == offset) begin
          commit_value = new_state;
        end
        if (step == 0) begin
          ramp_profile_strobe = 1'b1;
          ramp_profile = 3'd6;
        end
        tick(1);
        ramp_profile_strobe = 1'b0;
        if (step == 0) begin
          expected_bank_valid = 1'b1;
          expected_read_bank = expected_bank;
        end
        if (step >= 1 && event_value.state.bank[6] != expected_bank) begin
          fail($sformatf("state of profile 6 changed inside its window, commit at offset %0d", offset));
        end
      end
      check_taken = 1'b1;
      taken_state = new_state;
      chirp(3'd6, expected_bank, 1'b1, 1'b0, (offset <= 0) ? new_state : old_state, 0);
      check_taken = 1'b0;
      expect_equal($sformatf("state after the window, commit at offset %0d", offset),
                   longint'(event_value.state), longint'(new_state));
      state = new_state;
    end
    state.valid[6] = 1'b0;
    set_commit(state.valid, state.bank);

    // commits to other profiles flow while a window is open
    $display("commits to other profiles during a window");
    strobe(3'd2);
    tick(5);
    state.bank[5] = 1'b1;
    set_commit(state.valid, state.bank);
    tick(2);
    expect_equal("commit to profile 5 during the window of profile 2", longint'(event_value.state),
                 longint'(state));
    tick(40);
    chirp(3'd2, 1'b1, 1'b1, 1'b0, state, 0);

    // rounding and saturation
    $display("rounding and saturation");
    config_value.ramp_length[4] = 12'd3;
    table_words[8'h40] = 32'h0008_0000;
    table_words[8'h41] = 32'd0;
    table_words[8'h42] = 32'd0;
    table_words[8'h44] = 32'hFFF8_0000;
    table_words[8'h45] = 32'd0;
    table_words[8'h46] = 32'd0;
    table_words[8'h48] = 32'h7FFF_FFFF;
    table_words[8'h49] = 32'd0;
    table_words[8'h4A] = 32'd0;
    table_words[8'h4C] = 32'h8000_0000;
    table_words[8'h4D] = 32'h7FFF_FFFF;
    table_words[8'h4E] = 32'h8000_0000;
    state.valid[4] = 1'b1;
    state.bank[4] = 1'b0;
    set_commit(state.valid, state.bank);
    tick(2);
    strobe(3'd4);
    tick(55);
    chirp(3'd4, 1'b0, 1'b1, 1'b0, state, 0);
    expect_equal("half a code rounds up", trim[0], 513);
    expect_equal("minus half a code rounds up", trim[1], 512);
    expect_equal("saturated high", trim[2], 1023);
    expect_equal("saturated low", trim[3], 0);

    // full-range words over the longest run wrap the accumulators
    $display("full-range words over 4095 cycles");
    fill_words(3'd4, 1);
    config_value.ramp_length[4] = 12'd4095;
    strobe(3'd4);
    tick(55);
    chirp(3'd4, 1'b0, 1'b1, 1'b0, state, 2);

    // zero ramp length holds the first code
    $display("zero ramp length");
    fill_words(3'd4, 0);
    config_value.ramp_length[4] = 12'd0;
    strobe(3'd4);
    tick(55);
    chirp(3'd4, 1'b0, 1'b1, 1'b0, state, 4);

    // sequence numbers wrap from 15 to 1
    $display("sequence wrap");
    config_value.ramp_length[1] = 12'd2;
    for (int index = 0; index < 17; index++) begin
      strobe(3'd1);
      tick(50);
      chirp(3'd1, 1'b0, 1'b1, 1'b0, state, 0);
    end
    check_counters("after the sequence wrap");
    fetch_check(12'h008, {29'd0, config_value.ramp_enable, 2'd0}, "ramp_enable copy");
    for (int profile = 0; profile < PROFILES; profile++) begin
      fetch_check(12'h010 + 12'(profile), {20'd0, config_value.ramp_length[profile]},
                  $sformatf("ramp_length copy of profile %0d", profile));
    end
    fetch_check(12'h009, 32'hDEAD_0009, "unmapped fetch 0x009");
    fetch_check(12'h00F, 32'hDEAD_000F, "unmapped fetch 0x00F");
    fetch_check(12'h018, 32'hDEAD_0018, "unmapped fetch 0x018");
    fetch_check(12'hFFF, 32'hDEAD_0FFF, "unmapped fetch 0xFFF");
    fetch_check(12'h104, 32'hDEAD_0104, "unmapped fetch 0x104");


    // stop request waits for the chirp and the prefetch
    $display("stop request");
    stop_request = 1'b1;
    tick(4);
    expect_equal("stop_ack while idle", stop_ack, 1);
    config_value.ramp_length[2] = 12'd30;
    strobe(3'd2);
    expect_equal("stop_ack at the strobe edge", stop_ack, 1);
    tick(1);
    expect_equal("stop_ack while the prefetch is open", stop_ack, 0);
    begin
      int cycles;
      cycles = 0;
      while (!stop_ack && cycles < 100) begin
        cycles++;
        tick(1);
      end
      expect_equal("edges from the strobe edge to stop_ack", cycles + 1, 17);
    end
    ramp_chirp_start = 1'b1;
    sequence_number = next_sequence(sequence_number);
    tick(1);
    ramp_chirp_start = 1'b0;
    chirps_started++;
    begin
      int cycles;
      logic [RECEIVERS-1:0][9:0] codes;
      cycles = 0;
      tick(1);
      while (!stop_ack && cycles < 100) begin
        cycles++;
        tick(1);
      end
      // 30 steps to E31, code at E32, trim at E33, acknowledge registered at E34
      expect_equal("edges from E1 to stop_ack", cycles, 30 + 3);
      codes = trim;
      for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
        expect_equal($sformatf("trim%0d at stop_ack", receiver), trim[receiver],
                     model_code(1'b1, 3'd2, receiver, 30, 30, 1'b1));
      end
      tick(5);
      expect_equal("trim stable while stopped", longint'(trim), longint'(codes));
    end
    stop_request = 1'b0;
    tick(3);
    expect_equal("stop_ack after the request falls", stop_ack, 0);

    // a strobe on the chirp-start edge announces the next chirp
    $display("strobe on the chirp-start edge");
    config_value.ramp_length[1] = 12'd10;
    config_value.ramp_length[2] = 12'd14;
    strobe(3'd1);
    tick(55);
    chirp(3'd1, 1'b0, 1'b1, 1'b0, state, 0, 2);
    tick(55);
    chirp(3'd2, 1'b1, 1'b1, 1'b0, state, 0);
    chirp(3'd2, 1'b1, 1'b0, 1'b0, state, 0, 1);
    tick(55);
    chirp(3'd1, 1'b0, 1'b1, 1'b0, state, 2);

    // The chirp start is written at E0 itself, so a clk_ramp stop right after E0 still delivers it, for
    // trimmed and neutral chirps and at several clk_dsp phases and periods.
    $display("clk_ramp stopped right after E0");
    for (int trial = 0; trial < 16; trial++) begin
      dsp_half = (trial % 4 < 2) ? 5.0 : 6.25;
      dsp_stop = 1'b1;
      #($urandom_range(25));
      dsp_stop = 1'b0;
      strobe(3'd2);
      tick(55);
      chirp(3'd2, 1'b1, 1'b1, 1'b0, state, 0, -1, -1, 1'b1);
      chirp(3'd2, 1'b1, 1'b0, 1'b0, state, 0, -1, -1, 1'b1);
    end
    dsp_half = 5.0;

    // With a strobe of profile 6 on every chirp-start edge, a commit that arrives from the edge S of one
    // strobe up to W + 2, W being the next chirp-start edge, is taken by W + 2 (by S + 2 from the window
    // before), so the chirp announced at W still runs the old bank and a later announced one the new.
    $display("commits with a strobe on every chirp-start edge");
    fill_words(3'd6, 0);
    config_value.ramp_length[6] = 12'd12;
    state.valid[6] = 1'b1;
    set_commit(state.valid, state.bank);
    tick(2);
    chain_gap = 5;
    chain_span = 4 + 12 + chain_gap;
    for (int arrival = 0; arrival <= chain_span + 2; arrival++) begin
      commit_t old_state;
      commit_t new_state;
      commit_t state_at_w;
      int      start_cycle;
      int      window_cycle;
      old_state = state;
      new_state = old_state;
      new_state.bank[6] = !old_state.bank[6];
      strobe(3'd6);
      tick(40);

      // chirp P samples the strobe for chirp X at S, and X the next one at W
      start_cycle = cycle + 1;
      window_cycle = start_cycle + chain_span;
      commit_pending = new_state;
      commit_cycle = start_cycle + arrival - 1;
      if (commit_cycle == cycle) begin
        commit_value = new_state;
      end
      take_cycle = (arrival <= 2) ? start_cycle + 2 : window_cycle + 2;
      watch_old = old_state;
      watch_new = new_state;
      watch_on = 1'b1;
      check_taken = 1'b1;
      taken_state = (arrival <= 2) ? new_state : old_state;
      chirp(3'd6, old_state.bank[6], 1'b1, 1'b0, old_state, 0, 6);
      tick(chain_gap);
      state_at_w = (arrival <= 2) ? new_state : old_state;
      expect_equal("chirp-start edge W as planned", cycle + 1, window_cycle);
      taken_state = new_state;
      chirp(3'd6, old_state.bank[6], 1'b1, 1'b0, state_at_w, 0, 6);
      check_taken = 1'b0;
      tick(40);
      watch_on = 1'b0;
      expect_equal($sformatf("state after the chained windows, commit at S + %0d", arrival),
                   longint'(event_value.state), longint'(new_state));

      // the chirp announced at W, then one announced after the commit
      chirp(3'd6, state_at_w.bank[6], 1'b1, 1'b0, new_state, 0);
      strobe(3'd6);
      tick(40);
      chirp(3'd6, new_state.bank[6], 1'b1, 1'b0, new_state, 0);
      commit_cycle = -1;
      state = new_state;
    end
    state.valid[6] = 1'b0;
    set_commit(state.valid, state.bank);

    // A strobe of profile 6 sampled at W + 1 latches the set from before a commit held in the window that
    // W ends, and the commit is still taken at W + 2. The chirp that strobe announces runs the old bank
    // and the one announced after it the new bank.
    $display("strobe at W + 1 with a held commit");
    state.valid[6] = 1'b1;
    set_commit(state.valid, state.bank);
    tick(2);
    for (int trial = 0; trial < 2; trial++) begin
      commit_t old_state;
      commit_t new_state;
      old_state = state;
      new_state = old_state;
      new_state.bank[6] = !old_state.bank[6];
      strobe(3'd6);
      tick(10);
      commit_value = new_state;
      tick(30);
      expect_equal("state with a commit held in the window", longint'(event_value.state), longint'(old_state));
      check_taken = 1'b1;
      taken_state = new_state;
      chirp(3'd6, old_state.bank[6], 1'b1, 1'b0, old_state, 0, -1, 6);
      check_taken = 1'b0;
      expect_equal("state after W + 2 with a strobe at W + 1", longint'(event_value.state), longint'(new_state));
      tick(40);
      chirp(3'd6, old_state.bank[6], 1'b1, 1'b0, new_state, 0);
      strobe(3'd6);
      tick(40);
      chirp(3'd6, new_state.bank[6], 1'b1, 1'b0, new_state, 0);
      state = new_state;
    end
    state.valid[6] = 1'b0;
    set_commit(state.valid, state.bank);

    // A commit taken in a soft reset reaches the first strobe after it. The event keeps its fields
    // through the reset and reports the trimmed chirp as cut.
    $display("commit during a soft reset");
    cut_bank = state.bank[2];
    strobe(3'd2);
    tick(55);
    ramp_chirp_start = 1'b1;
    sequence_number = next_sequence(sequence_number);
    tick(1);
    ramp_chirp_start = 1'b0;
    tick(5);
    soft_reset_n = 1'b0;
    tick(3);
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      expect_equal($sformatf("trim%0d in a soft reset", receiver), trim[receiver], 512);
    end
    expect_equal("event state in a soft reset", longint'(event_value.state), longint'(state));
    expect_start("in a soft reset after a trimmed chirp start", sequence_number, 3'd2, cut_bank, 1'b1, 1'b1);
    state.bank[2] = 1'b0;
    set_commit(state.valid, state.bank);
    tick(1);
    expect_equal("commit taken in a soft reset", longint'(event_value.state), longint'(state));
    tick(2);
    soft_reset_n = 1'b1;
    tick(2);
    expect_start("after a soft reset after a trimmed chirp start", sequence_number, 3'd2, cut_bank, 1'b1, 1'b1);
    chirps_started = 0;
    chirps_unapplied = 0;
    prefetches_late = 0;
    reads = 0;
    strobe(3'd2);
    expected_bank_valid = 1'b1;
    expected_read_bank = 1'b0;
    tick(55);
    expect_equal("reads of the first prefetch after a soft reset", reads, 12);
    chirp(3'd2, 1'b0, 1'b1, 1'b0, state, 0);
    check_counters("after a soft reset");

    // A chirp start that ran neutral is not cut by a soft reset, a trimmed one that has run to its end
    // is, also by a reset at E1, and a second reset or a chirp-start pin in reset changes nothing. With
    // no strobe since the reset the next chirp start reports profile 0, bank 0, not applied.
    $display("chirp starts around soft resets");
    chirp(3'd2, 1'b0, 1'b0, 1'b0, state, 0);
    soft_reset_n = 1'b0;
    tick(3);
    expect_start("in a soft reset after a neutral chirp start", sequence_number, 3'd2, 1'b0, 1'b0, 1'b0);
    soft_reset_n = 1'b1;
    tick(2);
    expect_start("after a soft reset after a neutral chirp start", sequence_number, 3'd2, 1'b0, 1'b0, 1'b0);
    chirps_started = 0;
    chirps_unapplied = 0;
    prefetches_late = 0;
    strobe(3'd2);
    tick(55);
    chirp(3'd2, 1'b0, 1'b1, 1'b0, state, 2);
    soft_reset_n = 1'b0;
    tick(2);
    expect_start("in a soft reset after a trimmed chirp ran out", sequence_number, 3'd2, 1'b0, 1'b1, 1'b1);
    ramp_chirp_start = 1'b1;
    tick(1);
    ramp_chirp_start = 1'b0;
    tick(1);
    expect_start("after a chirp-start pin in a soft reset", sequence_number, 3'd2, 1'b0, 1'b1, 1'b1);
    soft_reset_n = 1'b1;
    tick(2);
    soft_reset_n = 1'b0;
    tick(2);
    soft_reset_n = 1'b1;
    tick(2);
    expect_start("after a second soft reset", sequence_number, 3'd2, 1'b0, 1'b1, 1'b1);
    chirps_started = 0;
    chirps_unapplied = 0;
    prefetches_late = 0;
    chirp(3'd0, 1'b0, 1'b0, 1'b0, state, 0);
    expect_start("at the end of a chirp after a soft reset", sequence_number, 3'd0, 1'b0, 1'b0, 1'b0);

    // Run the numbers round past the cut chirp start's: none of the next chirp starts may take it while
    // the words name it as the last one cut.
    for (int index = 0; index < 16; index++) begin
      chirp(3'd0, 1'b0, 1'b0, 1'b0, state, 0);
      if (event_value.sequence_number == event_value.cut_sequence) begin
        fail($sformatf("chirp start numbered %0d, the number of the last chirp start cut", sequence_number));
      end
    end
    strobe(3'd2);
    tick(55);
    ramp_chirp_start = 1'b1;
    sequence_number = next_sequence(sequence_number);
    tick(1);
    ramp_chirp_start = 1'b0;
    soft_reset_n = 1'b0;
    tick(1);
    expect_start("in a soft reset from E1", sequence_number, 3'd2, 1'b0, 1'b1, 1'b1);
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      expect_equal($sformatf("trim%0d in a soft reset from E1", receiver), trim[receiver], 512);
    end
    tick(2);
    soft_reset_n = 1'b1;
    tick(2);
    chirps_started = 0;
    chirps_unapplied = 0;
    prefetches_late = 0;
    strobe(3'd2);
    tick(55);
    chirp(3'd2, 1'b0, 1'b1, 1'b0, state, 0);
    check_counters("after the soft resets");

    // reset in the middle of a chirp
    $display("reset during a chirp");
    strobe(3'd2);
    tick(55);
    ramp_chirp_start = 1'b1;
    tick(1);
    ramp_chirp_start = 1'b0;
    tick(10);
    #3;
    rst_n = 1'b0;
    #1;
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      expect_equal($sformatf("trim%0d in reset", receiver), trim[receiver], 512);
    end
    expect_equal("event in reset", longint'(event_value), 0);
    expect_equal("copy on clk_dsp in reset", longint'(event_copy), 0);
    tick(2);
    commit_value = '0;
    rst_n = 1'b1;
    tick(1);
    chirps_started = 0;
    chirps_unapplied = 0;
    prefetches_late = 0;
    sequence_number = 0;
    check_counters("after the second reset");
    state = '0;
    chirp(3'd0, 1'b0, 1'b0, 1'b0, state, 1);
    state.valid = 8'hFF;
    state.bank = 8'h0F;
    set_commit(state.valid, state.bank);
    tick(1);
    strobe(3'd2);
    tick(55);
    chirp(3'd2, 1'b1, 1'b1, 1'b0, state, 1);

    // Stop clk_dsp at a random phase or right after the mailbox names a pair, and run up to 40 chirp
    // starts: the newest event's number must differ from that of the copy when the copy is of an older
    // chirp start, and the copy must take the newest event once clk_dsp runs again. The clk_dsp period
    // changes from stop to stop. This runs last, so that a broken copy of the RTL meets every other check
    // before it.
    $display("sequence numbers over clk_dsp stops");
    config_value.ramp_length[1] = 12'd2;
    strobe(3'd1);
    tick(55);
    chirp(3'd1, 1'b1, 1'b1, 1'b0, state, 0);
    begin
      int   starts;
      bit   stop_after_name;
      int   stops_after_name;
      int   longest;
      real  halves [4];
      halves = '{5.0, 6.25, 3.5, 17.0};
      stops_after_name = 0;
      longest = 0;
      for (int trial = 0; trial < 120; trial++) begin
        dsp_half = halves[trial % 4] * (1.0 + $urandom_range(40) / 1000.0);
        starts = $urandom_range(40, 1);
        longest = (starts > longest) ? starts : longest;

        // stop clk_dsp while the first chirp start crosses
        stop_after_name = (trial % 2 == 0);
        fork
          begin
            if (stop_after_name) begin
              fork
                forever begin
                  @(posedge dsp_clk);
                  #0.1;
                  if (u_mailbox.step_q == 2'd1) begin
                    break;
                  end
                end
                #500;
              join_any
              disable fork;
              stops_after_name += (u_mailbox.step_q == 2'd1) ? 1 : 0;
            end else begin
              #($urandom_range(80));
            end
            dsp_stop = 1'b1;
          end
        join_none
        for (int index = 0; index < starts; index++) begin
          chirp(3'd1, 1'b1, 1'b0, 1'b0, state, 0);
        end
        wait (dsp_stop);
        dsp_stop = 1'b0;
        expect_delivered($sformatf("after %0d chirp starts with clk_dsp stopped", starts));
      end
      $display("%0d clk_dsp stops over up to %0d chirp starts, %0d of them right after a name", 120, longest,
               stops_after_name);
      dsp_half = 5.0;
    end
    check_counters("after the clk_dsp stops");

    $display("%0d chirp starts written at their own edge, %0d copies checked for a repeated number", writes_at_start,
             copies_checked);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "qec_ramp_tb FAILED");
    end
    $display("qec_ramp_tb PASSED");
    $finish;
  end

endmodule
