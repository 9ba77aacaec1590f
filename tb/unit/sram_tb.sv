// SRAM wrapper testbench

module sram_tb;

  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned checks_passed = 0;
  int unsigned checks_failed = 0;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;

  always #6.25 clk_fast = ~clk_fast;
  always #10.0 clk_slow = ~clk_slow;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // scan mode for every wrapper
  logic scan_mode = 1'b0;
  real  scan_changed_at = -1.0;

  task automatic set_scan(logic value);
    scan_changed_at = $realtime;
    scan_mode       = value;
  endtask

  // 512x32 with both ports on one clock
  logic        rst_fast_n = 1'b0;
  logic        en0 = 1'b0;
  logic        we0 = 1'b0;
  logic [8:0]  addr0 = '0;
  logic [31:0] wdata0 = '0;
  logic [31:0] rdata0;
  logic        en1 = 1'b0;
  logic [8:0]  addr1 = '0;
  logic [31:0] rdata1;

  qec_sram_512x32 u_dual (
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .clk0   (clk_fast),
    .rst0_n (rst_fast_n),
    .en0    (en0),
    .we0    (we0),
    .addr0  (addr0),
    .wdata0 (wdata0),
    .rdata0 (rdata0),
    .clk1   (clk_fast),
    .rst1_n (rst_fast_n),
    .en1    (en1),
    .addr1  (addr1),
    .rdata1 (rdata1)
  );

  // 512x32 on port 0 only, as the estimator sums
  logic [31:0] single_rdata;

  qec_sram_512x32 #(.USE_PORT1(1'b0)) u_single (
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .clk0   (clk_fast),
    .rst0_n (rst_fast_n),
    .en0    (en0),
    .we0    (we0),
    .addr0  (addr0),
    .wdata0 (wdata0),
    .rdata0 (single_rdata),
    .clk1   (1'b0),
    .rst1_n (1'b0),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  // 256x32 with its read port on another clock
  logic        rst_slow_n = 1'b0;
  logic        table_en1 = 1'b0;
  logic [7:0]  table_addr1 = '0;
  logic [31:0] table_rdata0;
  logic [31:0] table_rdata1;

  qec_sram_256x32 u_table (
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .clk0   (clk_fast),
    .rst0_n (rst_fast_n),
    .en0    (en0),
    .we0    (we0),
    .addr0  (addr0[7:0]),
    .wdata0 (wdata0),
    .rdata0 (table_rdata0),
    .clk1   (clk_slow),
    .rst1_n (rst_slow_n),
    .en1    (table_en1),
    .addr1  (table_addr1),
    .rdata1 (table_rdata1)
  );

  // macro ports under test
  localparam int FRAME0 = 0;
  localparam int FRAME1 = 1;
  localparam int SUMS0 = 2;
  localparam int SUMS1 = 3;
  localparam int TABLE0 = 4;
  localparam int TABLE1 = 5;
  localparam int PORTS = 6;

  string port_names [PORTS] = '{"frame port 0", "frame port 1", "estimator port 0", "estimator port 1",
                                "table port 0", "table port 1"};

  // activity counts, all taken between edges
  typedef struct {
    longint unsigned requests [PORTS];
    longint unsigned blocked [PORTS];
    longint unsigned expected [PORTS];
    longint unsigned expected_writes [PORTS];
    longint unsigned edges [PORTS];
    longint unsigned accesses [PORTS];
    longint unsigned writes [PORTS];
    longint unsigned macro_edges [2][2];
    longint unsigned macro_accesses [2][2];
    longint unsigned macro_writes [2][2];
    longint unsigned macro_unknown [2][2];
    longint unsigned fast_cycles;
    longint unsigned slow_cycles;
  } counts_t;

  longint unsigned requests [PORTS];
  longint unsigned blocked [PORTS];
  longint unsigned expected [PORTS];
  longint unsigned expected_writes [PORTS];
  longint unsigned edges [PORTS];
  longint unsigned accesses [PORTS];
  longint unsigned writes [PORTS];
  longint unsigned fast_cycles = 0;
  longint unsigned slow_cycles = 0;

  function automatic counts_t take_counts();
    counts_t counts;
    for (int port = 0; port < PORTS; port++) begin
      counts.requests[port]        = requests[port];
      counts.blocked[port]         = blocked[port];
      counts.expected[port]        = expected[port];
      counts.expected_writes[port] = expected_writes[port];
      counts.edges[port]           = edges[port];
      counts.accesses[port]        = accesses[port];
      counts.writes[port]          = writes[port];
    end
    for (int kind = 0; kind < 2; kind++)
      for (int port = 0; port < 2; port++) begin
        counts.macro_edges[kind][port]    = qec_macro_monitor::edges[kind][port];
        counts.macro_accesses[kind][port] = qec_macro_monitor::reads[kind][port] + qec_macro_monitor::writes[kind][port];
        counts.macro_writes[kind][port]   = qec_macro_monitor::writes[kind][port];
        counts.macro_unknown[kind][port]  = qec_macro_monitor::unknown_selects[kind][port];
      end
    counts.fast_cycles = fast_cycles;
    counts.slow_cycles = slow_cycles;
    return counts;
  endfunction

  // per-cycle checks, on once the selects are known
  bit cycle_checks = 1'b0;

  // Probe each macro's clock pins: every rising edge, and whether it sampled the select low.
  task automatic note_edge(int port, logic select_n, logic write_n);
    edges[port]++;
    if (select_n === 1'b0) begin
      accesses[port]++;
      if (write_n === 1'b0)
        writes[port]++;
    end else if (select_n !== 1'b1 && cycle_checks) begin
      fail($sformatf("%s sampled a select of unknown level", port_names[port]));
    end
  endtask

  always @(posedge u_dual.u_sram.clk0)   note_edge(FRAME0, u_dual.u_sram.csb0, u_dual.u_sram.web0);
  always @(posedge u_dual.u_sram.clk1)   note_edge(FRAME1, u_dual.u_sram.csb1, 1'b1);
  always @(posedge u_single.u_sram.clk0) note_edge(SUMS0, u_single.u_sram.csb0, u_single.u_sram.web0);
  always @(posedge u_single.u_sram.clk1) note_edge(SUMS1, u_single.u_sram.csb1, 1'b1);
  always @(posedge u_table.u_sram.clk0)  note_edge(TABLE0, u_table.u_sram.csb0, u_table.u_sram.web0);
  always @(posedge u_table.u_sram.clk1)  note_edge(TABLE1, u_table.u_sram.csb1, 1'b1);

  // reference contents
  logic [31:0] contents [512];
  logic [31:0] table_contents [256];

  // A request is sampled at one edge and reaches the macro at the next, unless scan mode is on there.
  bit          pending0 = 1'b0;
  bit          pending_write0 = 1'b0;
  logic [8:0]  pending_address0 = '0;
  logic [31:0] pending_data0 = '0;
  bit          pending1 = 1'b0;
  logic [8:0]  pending_address1 = '0;
  bit          pending_table1 = 1'b0;
  logic [7:0]  pending_table_address1 = '0;

  // edges each port's clock must give in the current cycle
  bit          edge_due [PORTS];
  longint unsigned edges_marked [PORTS];

  // Read data leaves the macro access edge A through two stages and is valid in the cycle that edge A+2
  // ends. A read that scan mode blocked leaves the port's data unknown until the next read.
  logic [31:0] expected0 = '0;
  logic [31:0] expected1 = '0;
  logic [31:0] expected_table0 = '0;
  logic [31:0] expected_table1 = '0;
  bit          known0 = 1'b0;
  bit          known1 = 1'b0;
  bit          known_table1 = 1'b0;
  bit          sure_table1_now = 1'b0;
  logic [31:0] pipe0 [2];
  logic [31:0] pipe1 [2];
  logic [31:0] pipe_table0 [2];
  logic [31:0] pipe_table1 [2];
  bit          valid0 [2];
  bit          valid1 [2];
  bit          valid_table1 [2];
  bit          lost0 [2];
  bit          lost1 [2];
  bit          lost_table1 [2];
  bit          sure_table1 [2];
  logic [7:0]  address_table1 [2];
  real         table_written [256];
  int unsigned reads_checked = 0;

  always @(posedge clk_fast) begin
    bit access0;
    bit access1;
    fast_cycles++;

    // accesses at this edge
    access0 = pending0 && !scan_mode;
    access1 = pending1 && !scan_mode;
    edge_due[FRAME0] = access0;
    edge_due[SUMS0]  = access0;
    edge_due[FRAME1] = access1;
    edge_due[SUMS1]  = 1'b0;
    edge_due[TABLE0] = 1'b1;
    if (pending0 && scan_mode) begin
      blocked[FRAME0]++;
      blocked[SUMS0]++;
      blocked[TABLE0]++;
    end
    if (pending1 && scan_mode)
      blocked[FRAME1]++;
    if (access0) begin
      expected[FRAME0]++;
      expected[SUMS0]++;
      expected[TABLE0]++;
      if (pending_write0) begin
        expected_writes[FRAME0]++;
        expected_writes[SUMS0]++;
        expected_writes[TABLE0]++;
      end
    end
    if (access1)
      expected[FRAME1]++;

    // read data
    if (!rst_fast_n) begin
      valid0 = '{default: 1'b0};
      valid1 = '{default: 1'b0};
    end else begin
      if (valid0[1]) begin
        expected0       = pipe0[1];
        expected_table0 = pipe_table0[1];
        known0          = !lost0[1];
        if (known0)
          reads_checked++;
      end
      if (valid1[1]) begin
        expected1 = pipe1[1];
        known1    = !lost1[1];
        if (known1)
          reads_checked++;
      end
      if (known0) begin
        if (rdata0 !== expected0)
          fail($sformatf("port 0 read %h, expected %h", rdata0, expected0));
        if (single_rdata !== expected0)
          fail($sformatf("single-port wrapper read %h, expected %h", single_rdata, expected0));
        if (table_rdata0 !== expected_table0)
          fail($sformatf("table port 0 read %h, expected %h", table_rdata0, expected_table0));
      end
      if (known1 && rdata1 !== expected1)
        fail($sformatf("port 1 read %h, expected %h", rdata1, expected1));
      pipe0[1]       = pipe0[0];
      pipe_table0[1] = pipe_table0[0];
      valid0[1]      = valid0[0];
      lost0[1]       = lost0[0];
      pipe1[1]       = pipe1[0];
      valid1[1]      = valid1[0];
      lost1[1]       = lost1[0];
      valid0[0]      = pending0 && !pending_write0;
      lost0[0]       = !access0;
      valid1[0]      = pending1;
      lost1[0]       = !access1;
      if (access0 && !pending_write0) begin
        pipe0[0]       = contents[pending_address0];
        pipe_table0[0] = table_contents[pending_address0[7:0]];
      end
      if (access1)
        pipe1[0] = contents[pending_address1];
    end

    // writes go in whatever the reset does, since the select was registered at the edge before
    if (access0 && pending_write0) begin
      contents[pending_address0]            = pending_data0;
      table_contents[pending_address0[7:0]] = pending_data0;
      table_written[pending_address0[7:0]]  = $realtime;
      for (int stage = 0; stage < 2; stage++)
        if (address_table1[stage] == pending_address0[7:0])
          sure_table1[stage] = 1'b0;
    end

    // requests at this edge
    pending0         = en0 && rst_fast_n;
    pending_write0   = we0;
    pending_address0 = addr0;
    pending_data0    = wdata0;
    pending1         = en1 && rst_fast_n;
    pending_address1 = addr1;
    if (pending0) begin
      requests[FRAME0]++;
      requests[SUMS0]++;
      requests[TABLE0]++;
    end
    if (pending1)
      requests[FRAME1]++;
  end

  always @(posedge clk_slow) begin
    bit access;
    slow_cycles++;
    access = pending_table1 && !scan_mode;
    edge_due[TABLE1] = 1'b1;
    if (pending_table1 && scan_mode)
      blocked[TABLE1]++;
    if (access)
      expected[TABLE1]++;

    if (!rst_slow_n) begin
      valid_table1 = '{default: 1'b0};
    end else begin
      if (valid_table1[1]) begin
        expected_table1 = pipe_table1[1];
        known_table1    = !lost_table1[1];
        sure_table1_now = sure_table1[1];
        if (known_table1 && sure_table1_now)
          reads_checked++;
      end
      if (known_table1 && sure_table1_now && table_rdata1 !== expected_table1)
        fail($sformatf("table port 1 read %h, expected %h", table_rdata1, expected_table1));
      pipe_table1[1]    = pipe_table1[0];
      valid_table1[1]   = valid_table1[0];
      lost_table1[1]    = lost_table1[0];
      sure_table1[1]    = sure_table1[0];
      address_table1[1] = address_table1[0];
      valid_table1[0]   = pending_table1;
      lost_table1[0]    = !access;
      // A read of a word written on the other clock close to it may see either value.
      sure_table1[0]    = ($realtime - table_written[pending_table_address1] > 40.0);
      address_table1[0] = pending_table_address1;
      if (access)
        pipe_table1[0] = table_contents[pending_table_address1];
    end

    pending_table1         = table_en1 && rst_slow_n;
    pending_table_address1 = table_addr1;
    if (pending_table1)
      requests[TABLE1]++;
  end

  // Each port's clock must rise exactly at the edges due, once per cycle at most.
  task automatic check_cycle(int port);
    longint unsigned seen = edges[port] - edges_marked[port];
    if (cycle_checks && seen != longint'(edge_due[port]))
      fail($sformatf("%s clock rose %0d times in the cycle, expected %0d", port_names[port], seen, edge_due[port]));
    edges_marked[port] = edges[port];
  endtask

  always @(negedge clk_fast) begin
    check_cycle(FRAME0);
    check_cycle(FRAME1);
    check_cycle(SUMS0);
    check_cycle(SUMS1);
    check_cycle(TABLE0);
  end

  always @(negedge clk_slow) check_cycle(TABLE1);

  // Start the cycle checks at the second edge in reset. The selects power up unknown, so the first
  // edge may still give an access, or an edge of unknown level at a gated port.
  initial begin
    repeat (2) @(posedge clk_fast);
    cycle_checks = 1'b1;
  end

  // Chip selects at the macros may change only at an edge of their clock's source, or with scan mode.
  real last_fast_edge = 0.0;
  real last_slow_edge = 0.0;

  always @(posedge clk_fast) last_fast_edge = $realtime;
  always @(posedge clk_slow) last_slow_edge = $realtime;

  always @(u_dual.u_sram.csb0 or u_dual.u_sram.csb1 or u_single.u_sram.csb0 or u_table.u_sram.csb0) begin
    if ($realtime != last_fast_edge && $realtime != scan_changed_at)
      fail("a clk_fast chip select changed between edges");
  end

  always @(u_table.u_sram.csb1) begin
    if ($realtime != last_slow_edge && $realtime != scan_changed_at)
      fail("a clk_slow chip select changed between edges");
  end

  // unused port tied off
  always @(posedge clk_fast or negedge clk_fast) begin
    if (u_single.u_sram.csb1 !== 1'b1 || u_single.u_sram.clk1 !== 1'b0)
      fail("port 1 of the single-port wrapper is not tied off");
    if (u_dual.u_sram.wmask0 !== 4'hF)
      fail("write mask is not all ones");
  end

  task automatic report(string name, int errors_before);
    if (errors == errors_before) begin
      checks_passed++;
      $display("sram_tb: %-52s passed", name);
    end else begin
      checks_failed++;
      $display("sram_tb: %-52s FAILED", name);
    end
  endtask

  // Compare a stretch's clock edges with the accesses that the macros sampled, the accesses with the
  // requests that scan mode let through, and the probes with the macro models' own counters.
  task automatic check_counts(counts_t first, bit scan_held, bit detailed = 1'b0);
    counts_t last = take_counts();
    longint unsigned fast = last.fast_cycles - first.fast_cycles;
    longint unsigned slow = last.slow_cycles - first.slow_cycles;
    longint unsigned port_edges [PORTS];
    longint unsigned port_accesses [PORTS];
    longint unsigned port_writes [PORTS];
    longint unsigned port_requests [PORTS];
    longint unsigned port_blocked [PORTS];
    longint unsigned port_expected [PORTS];
    longint unsigned macro_edges [2][2];
    longint unsigned macro_accesses [2][2];
    longint unsigned macro_writes [2][2];
    string line;

    for (int port = 0; port < PORTS; port++) begin
      port_edges[port]    = last.edges[port] - first.edges[port];
      port_accesses[port] = last.accesses[port] - first.accesses[port];
      port_writes[port]   = last.writes[port] - first.writes[port];
      port_requests[port] = last.requests[port] - first.requests[port];
      port_blocked[port]  = last.blocked[port] - first.blocked[port];
      port_expected[port] = last.expected[port] - first.expected[port];

      if (port_accesses[port] != port_expected[port])
        fail($sformatf("%s: %0d accesses, expected %0d", port_names[port], port_accesses[port], port_expected[port]));
      if (port_accesses[port] != port_requests[port] - port_blocked[port])
        fail($sformatf("%s: %0d accesses for %0d requests, %0d of them in scan mode", port_names[port],
                       port_accesses[port], port_requests[port], port_blocked[port]));
      if (port_writes[port] != last.expected_writes[port] - first.expected_writes[port])
        fail($sformatf("%s: %0d writes, expected %0d", port_names[port], port_writes[port],
                       last.expected_writes[port] - first.expected_writes[port]));
      if (scan_held && port_accesses[port] != 0)
        fail($sformatf("%s: %0d accesses in scan mode", port_names[port], port_accesses[port]));
    end

    // gated ports
    foreach (port_edges[port]) begin
      if (port == TABLE0 || port == TABLE1)
        continue;
      if (port_edges[port] != port_accesses[port])
        fail($sformatf("%s: %0d clock edges for %0d accesses", port_names[port], port_edges[port],
                       port_accesses[port]));
    end
    if (port_requests[SUMS1] != 0 || port_edges[SUMS1] != 0)
      fail($sformatf("estimator port 1: %0d clock edges", port_edges[SUMS1]));

    // ungated table
    if (port_edges[TABLE0] != fast)
      fail($sformatf("table port 0: %0d clock edges in %0d cycles", port_edges[TABLE0], fast));
    if (port_edges[TABLE1] != slow)
      fail($sformatf("table port 1: %0d clock edges in %0d cycles", port_edges[TABLE1], slow));

    // the macro models' counters sum over each kind
    for (int kind = 0; kind < 2; kind++)
      for (int port = 0; port < 2; port++) begin
        macro_edges[kind][port]    = last.macro_edges[kind][port] - first.macro_edges[kind][port];
        macro_accesses[kind][port] = last.macro_accesses[kind][port] - first.macro_accesses[kind][port];
        macro_writes[kind][port]   = last.macro_writes[kind][port] - first.macro_writes[kind][port];
        if (last.macro_unknown[kind][port] != first.macro_unknown[kind][port])
          fail($sformatf("macro kind %0d port %0d: %0d selects of unknown level", kind, port,
                         last.macro_unknown[kind][port] - first.macro_unknown[kind][port]));
      end
    if (macro_edges[0][0] != port_edges[FRAME0] + port_edges[SUMS0] ||
        macro_accesses[0][0] != port_expected[FRAME0] + port_expected[SUMS0] ||
        macro_writes[0][0] != port_writes[FRAME0] + port_writes[SUMS0] || macro_edges[0][0] != macro_accesses[0][0])
      fail($sformatf("512x32 port 0 macros counted %0d edges, %0d accesses and %0d writes", macro_edges[0][0],
                     macro_accesses[0][0], macro_writes[0][0]));
    if (macro_edges[0][1] != port_edges[FRAME1] || macro_accesses[0][1] != port_expected[FRAME1] ||
        macro_edges[0][1] != macro_accesses[0][1])
      fail($sformatf("512x32 port 1 macros counted %0d edges and %0d accesses", macro_edges[0][1],
                     macro_accesses[0][1]));
    if (macro_edges[1][0] != fast || macro_accesses[1][0] != port_expected[TABLE0] ||
        macro_writes[1][0] != port_writes[TABLE0])
      fail($sformatf("256x32 port 0 macro counted %0d edges, %0d accesses and %0d writes", macro_edges[1][0],
                     macro_accesses[1][0], macro_writes[1][0]));
    if (macro_edges[1][1] != slow || macro_accesses[1][1] != port_expected[TABLE1])
      fail($sformatf("256x32 port 1 macro counted %0d edges and %0d accesses", macro_edges[1][1],
                     macro_accesses[1][1]));

    // print accesses and edges per port, or the whole table
    if (!detailed) begin
      line = $sformatf("sram_tb:   accesses/edges at ports 0 and 1: frame %0d/%0d %0d/%0d, estimator %0d/%0d %0d/%0d",
                       port_accesses[FRAME0], port_edges[FRAME0], port_accesses[FRAME1], port_edges[FRAME1],
                       port_accesses[SUMS0], port_edges[SUMS0], port_accesses[SUMS1], port_edges[SUMS1]);
      line = {line, $sformatf(", table %0d/%0d %0d/%0d in %0d and %0d cycles", port_accesses[TABLE0], port_edges[TABLE0],
                              port_accesses[TABLE1], port_edges[TABLE1], fast, slow)};
      if (port_blocked[FRAME0] + port_blocked[FRAME1] + port_blocked[TABLE1] != 0)
        line = {line, $sformatf(", %0d, %0d and %0d requests in scan mode at port 0, frame port 1 and table port 1",
                                port_blocked[FRAME0], port_blocked[FRAME1], port_blocked[TABLE1])};
      $display("%s", line);
    end else begin
      $display("sram_tb:   %0d clk_fast and %0d clk_slow cycles", fast, slow);
      for (int port = 0; port < PORTS; port++) begin
        line = $sformatf("sram_tb:   %-17s %0d requests, %0d accesses, %0d clock edges", port_names[port],
                         port_requests[port], port_accesses[port], port_edges[port]);
        if (port_blocked[port] != 0)
          line = {line, $sformatf(", %0d of the requests in scan mode", port_blocked[port])};
        $display("%s", line);
      end
    end
  endtask

  // Random traffic with idle gaps of up to 40 cycles on each port. Port 1 never reads the word that
  // port 0 writes in the same cycle.
  task automatic traffic(int cycles, int read_percent);
    int idle0 = 0;
    int idle1 = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_fast);
      #1;
      if (idle0 > 0)
        idle0--;
      else if ($urandom_range(99) < 5)
        idle0 = $urandom_range(40, 1);
      if (idle1 > 0)
        idle1--;
      else if ($urandom_range(99) < 5)
        idle1 = $urandom_range(40, 1);
      en0    = idle0 == 0 && $urandom_range(99) < 70;
      we0    = $urandom_range(99) >= read_percent;
      addr0  = 9'($urandom);
      wdata0 = $urandom;
      en1    = idle1 == 0 && $urandom_range(99) < 60;
      addr1  = 9'($urandom);
      if (en1 && en0 && we0 && addr1 == addr0)
        addr1 = addr1 + 9'd1;
    end
    @(posedge clk_fast);
    #1;
    en0 = 1'b0;
    en1 = 1'b0;
  endtask

  task automatic table_traffic(int cycles);
    int idle = 0;
    repeat (cycles) begin
      @(posedge clk_slow);
      #1;
      if (idle > 0)
        idle--;
      else if ($urandom_range(99) < 5)
        idle = $urandom_range(30, 1);
      table_en1   = idle == 0 && $urandom_range(99) < 50;
      table_addr1 = 8'($urandom);
    end
    @(posedge clk_slow);
    #1;
    table_en1 = 1'b0;
  endtask

  // Wait a few idle cycles and step to just after a clk_fast edge, where no count changes.
  task automatic settle();
    repeat (6) @(posedge clk_fast);
    #1;
  endtask

  initial begin
    int errors_before;
    counts_t run_start;
    counts_t stretch_start;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sram_tb: seed %0d", seed);

    #40;
    rst_fast_n = 1'b1;
    rst_slow_n = 1'b1;
    run_start = take_counts();

    // fill every word
    errors_before = errors;
    stretch_start = take_counts();
    for (int address = 0; address < 512; address++) begin
      @(posedge clk_fast);
      #1;
      en0    = 1'b1;
      we0    = 1'b1;
      addr0  = 9'(address);
      wdata0 = $urandom;
    end
    @(posedge clk_fast);
    #1;
    en0 = 1'b0;
    settle();
    check_counts(stretch_start, 1'b0);
    report("fill", errors_before);

    // reads and writes on both ports, latency three cycles
    errors_before = errors;
    stretch_start = take_counts();
    fork
      traffic(4000, 50);
      table_traffic(1500);
    join
    settle();
    check_counts(stretch_start, 1'b0);
    report($sformatf("random traffic with gaps, %0d reads checked", reads_checked), errors_before);

    // a single read holds its data until the next one
    errors_before = errors;
    @(posedge clk_fast);
    #1;
    en0   = 1'b1;
    we0   = 1'b0;
    addr0 = 9'd17;
    @(posedge clk_fast);
    #1;
    en0 = 1'b0;
    repeat (2) @(posedge clk_fast);
    if (rdata0 === contents[17])
      fail("read data arrived before cycle c+3");
    @(posedge clk_fast);
    if (rdata0 !== contents[17])
      fail("read data missing in cycle c+3");
    repeat (20) @(posedge clk_fast);
    if (rdata0 !== contents[17] || single_rdata !== contents[17])
      fail("read data did not hold");
    report("latency and hold", errors_before);

    // Hold scan mode for a stretch of traffic: no edge and no access at a gated port, no access at the
    // table, whose clocks still run.
    errors_before = errors;
    settle();
    stretch_start = take_counts();
    set_scan(1'b1);
    fork
      traffic(800, 30);
      table_traffic(500);
    join
    settle();
    set_scan(1'b0);
    settle();
    check_counts(stretch_start, 1'b1);
    report("scan mode held, no edge and no access", errors_before);

    // read every word back on both ports: scan mode wrote nothing
    errors_before = errors;
    stretch_start = take_counts();
    fork
      for (int address = 0; address < 512; address++) begin
        @(posedge clk_fast);
        #1;
        en0   = 1'b1;
        we0   = 1'b0;
        addr0 = 9'(address);
        en1   = 1'b1;
        addr1 = 9'(511 - address);
      end
      for (int address = 0; address < 256; address++) begin
        @(posedge clk_slow);
        #1;
        table_en1   = 1'b1;
        table_addr1 = 8'(address);
      end
    join
    @(posedge clk_fast);
    #1;
    en0 = 1'b0;
    en1 = 1'b0;
    table_en1 = 1'b0;
    settle();
    check_counts(stretch_start, 1'b0);
    report("contents after scan mode", errors_before);

    // Switch scan mode on and off in the middle of traffic: the edges next to each change follow it.
    errors_before = errors;
    stretch_start = take_counts();
    fork
      traffic(3000, 50);
      table_traffic(1000);
      repeat (15) begin
        repeat ($urandom_range(200, 20)) @(posedge clk_fast);
        #1;
        set_scan(1'b1);
        repeat ($urandom_range(30, 1)) @(posedge clk_fast);
        #1;
        set_scan(1'b0);
      end
    join
    settle();
    check_counts(stretch_start, 1'b0);
    report("scan mode switched in traffic", errors_before);

    // Assert the port resets between edges in the middle of traffic: selects change only at an edge.
    errors_before = errors;
    stretch_start = take_counts();
    repeat (10) begin
      fork
        traffic(100, 50);
        table_traffic(60);
        begin
          #(300 + $urandom_range(500) + 0.37);
          rst_fast_n = 1'b0;
          #(40.3);
          rst_fast_n = 1'b1;
        end
        begin
          #(200 + $urandom_range(700) + 0.77);
          rst_slow_n = 1'b0;
          #(61.1);
          rst_slow_n = 1'b1;
        end
      join
    end
    settle();
    check_counts(stretch_start, 1'b0);
    report("resets between edges", errors_before);

    // whole run
    errors_before = errors;
    check_counts(run_start, 1'b0, 1'b1);
    report($sformatf("clock edges equal accesses, %0d reads checked", reads_checked), errors_before);

    $display("sram_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
