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
    .scan_mode (1'b0),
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

  // 512x32 on port 0 only
  logic [31:0] single_rdata;

  qec_sram_512x32 #(.USE_PORT1(1'b0)) u_single (
    .scan_mode (1'b0),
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
    .scan_mode (1'b0),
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

  // reference contents
  logic [31:0] contents [512];
  logic [31:0] table_contents [256];

  // expected read data per port, by cycle of arrival
  logic [31:0] expected0 = '0;
  logic [31:0] expected1 = '0;
  logic [31:0] expected_table0 = '0;
  logic [31:0] expected_table1 = '0;
  bit          known0 = 1'b0;
  bit          known1 = 1'b0;
  bit          known_table1 = 1'b0;
  logic [31:0] pipe0 [3];
  logic [31:0] pipe1 [3];
  logic [31:0] pipe_table0 [3];
  logic [31:0] pipe_table1 [3];
  bit          valid0 [3];
  bit          valid1 [3];
  bit          valid_table1 [3];
  bit          sure_table1 [3];
  bit          sure_table1_now = 1'b0;
  logic [7:0]  address_table1 [3];
  real         table_written [256];
  int unsigned reads_checked = 0;

  // Requests are made after an edge and sampled at the next one (the end of cycle c). Read data must be
  // valid in cycle c+3, which the edge at its end samples, and must hold until the next read arrives.
  always @(posedge clk_fast) begin
    if (!rst_fast_n) begin
      valid0 = '{default: 1'b0};
      valid1 = '{default: 1'b0};
    end else begin
      if (valid0[2]) begin
        expected0       = pipe0[2];
        expected_table0 = pipe_table0[2];
        known0          = 1'b1;
      end
      if (valid1[2]) begin
        expected1 = pipe1[2];
        known1    = 1'b1;
      end
      if (known0) begin
        reads_checked++;
        if (rdata0 !== expected0)
          fail($sformatf("port 0 read %h, expected %h", rdata0, expected0));
        if (single_rdata !== expected0)
          fail($sformatf("single-port wrapper read %h, expected %h", single_rdata, expected0));
        if (table_rdata0 !== expected_table0)
          fail($sformatf("table port 0 read %h, expected %h", table_rdata0, expected_table0));
      end
      if (known1 && rdata1 !== expected1)
        fail($sformatf("port 1 read %h, expected %h", rdata1, expected1));
      for (int stage = 2; stage > 0; stage--) begin
        pipe0[stage]       = pipe0[stage-1];
        pipe_table0[stage] = pipe_table0[stage-1];
        valid0[stage]      = valid0[stage-1];
        pipe1[stage]       = pipe1[stage-1];
        valid1[stage]      = valid1[stage-1];
      end
      valid0[0] = en0 && !we0;
      valid1[0] = en1;
      if (en0 && !we0) begin
        pipe0[0]       = contents[addr0];
        pipe_table0[0] = table_contents[addr0[7:0]];
      end
      if (en1)
        pipe1[0] = contents[addr1];
      if (en0 && we0) begin
        contents[addr0]            = wdata0;
        table_contents[addr0[7:0]] = wdata0;
        table_written[addr0[7:0]]  = $realtime;
        for (int stage = 0; stage < 3; stage++)
          if (address_table1[stage] == addr0[7:0])
            sure_table1[stage] = 1'b0;
      end
    end
  end

  always @(posedge clk_slow) begin
    if (!rst_slow_n) begin
      valid_table1 = '{default: 1'b0};
    end else begin
      if (valid_table1[2]) begin
        expected_table1 = pipe_table1[2];
        known_table1    = 1'b1;
        sure_table1_now = sure_table1[2];
      end
      if (known_table1 && sure_table1_now && table_rdata1 !== expected_table1)
        fail($sformatf("table port 1 read %h, expected %h", table_rdata1, expected_table1));
      for (int stage = 2; stage > 0; stage--) begin
        pipe_table1[stage]  = pipe_table1[stage-1];
        valid_table1[stage] = valid_table1[stage-1];
        sure_table1[stage]  = sure_table1[stage-1];
        address_table1[stage] = address_table1[stage-1];
      end
      valid_table1[0] = table_en1;
      // A read of a word written on the other clock close to it may see either value.
      sure_table1[0]    = ($realtime - table_written[table_addr1] > 60.0);
      address_table1[0] = table_addr1;
      if (table_en1)
        pipe_table1[0] = table_contents[table_addr1];
    end
  end

  // Chip selects at the macros may change only at their own rising edge.
  real last_fast_edge = 0.0;
  real last_slow_edge = 0.0;

  always @(posedge clk_fast) last_fast_edge = $realtime;
  always @(posedge clk_slow) last_slow_edge = $realtime;

  always @(u_dual.u_sram.csb0 or u_dual.u_sram.csb1 or u_table.u_sram.csb0) begin
    if ($realtime != last_fast_edge)
      fail("a clk_fast chip select changed between edges");
  end

  always @(u_table.u_sram.csb1) begin
    if ($realtime != last_slow_edge)
      fail("a clk_slow chip select changed between edges");
  end

  // unused port tied off
  always @(posedge clk_fast) begin
    if (u_single.u_sram.csb1 !== 1'b1 || u_single.u_sram.clk1 !== 1'b0)
      fail("port 1 of the single-port wrapper is not tied off");
    if (u_dual.u_sram.wmask0 !== 4'hF)
      fail("write mask is not all ones");
  end

  task automatic report(string name, int errors_before);
    if (errors == errors_before) begin
      checks_passed++;
      $display("sram_tb: %-40s passed", name);
    end else begin
      checks_failed++;
      $display("sram_tb: %-40s FAILED", name);
    end
  endtask

  // random traffic; port 1 never reads the word port 0 writes in the same cycle
  task automatic traffic(int cycles, int read_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_fast);
      #1;
      en0    = $urandom_range(99) < 70;
      we0    = $urandom_range(99) >= read_percent;
      addr0  = 9'($urandom);
      wdata0 = $urandom;
      en1    = $urandom_range(99) < 60;
      addr1  = 9'($urandom);
      if (en1 && en0 && we0 && addr1 == addr0)
        addr1 = addr1 + 9'd1;
    end
    @(posedge clk_fast);
    #1;
    en0 = 1'b0;
    en1 = 1'b0;
  endtask

  initial begin
    int errors_before;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sram_tb: seed %0d", seed);
    #40;
    rst_fast_n = 1'b1;
    rst_slow_n = 1'b1;

    // fill every word
    errors_before = errors;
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
    repeat (4) @(posedge clk_fast);
    report("fill", errors_before);

    // reads and writes on both ports, latency three cycles
    errors_before = errors;
    fork
      traffic(4000, 50);
      repeat (1500) begin
        @(posedge clk_slow);
        #1;
        table_en1   = $urandom_range(99) < 50;
        table_addr1 = 8'($urandom);
      end
    join
    repeat (6) @(posedge clk_fast);
    report($sformatf("random traffic, %0d reads checked", reads_checked), errors_before);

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
    if (rdata0 !== contents[17])
      fail("read data did not hold");
    report("latency and hold", errors_before);

    // Assert the port resets between edges in the middle of traffic: selects change only at an edge.
    errors_before = errors;
    repeat (10) begin
      fork
        traffic(100, 50);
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
    repeat (6) @(posedge clk_fast);
    report("resets between edges", errors_before);

    $display("sram_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
