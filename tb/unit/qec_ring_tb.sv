// Ring segment unit testbench

`timescale 1ns / 1ps

// Narrow fields are compared through one wide helper, so their zero extension is intended.
/* verilator lint_off WIDTHEXPAND */

module qec_ring_tb;

  import qec_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int RANDOM_PACKETS = 4000;
  localparam int RANDOM_CYCLES = 20000;

  logic                    clk;
  logic                    rst_n;
  logic                    ring_in_valid;
  logic [31:0]             ring_in_data;
  logic                    ring_out_valid;
  logic [31:0]             ring_out_data;
  dsp_config_t             dsp_config;
  adc_config_t             adc_config;
  ramp_config_t            ramp_config;
  logic [2:0]              soft_reset;
  logic [2:0]              stop_request;
  logic [2:0]              stop_ack;
  logic [2:0]              domain_ready;
  fetch_request_t [2:0]    fetch_request;
  fetch_response_t [2:0]   fetch_response;
  logic [2:0]              fetch_response_update;

  int cycle;
  int errors;
  int checks;
  logic [31:0] output_flits[$];
  logic        last_in_valid;
  logic [31:0] last_in_data;
  logic        last_in_taken;

  // model of the plain registers
  logic [20:0]                model_control;
  logic [15:0]                model_trim_gain;
  logic [2:0]                 model_soft_reset;
  logic [2:0]                 model_stop_request;
  logic [13:0]                model_fetch_address;
  logic [15:0]                model_fetch_timeout;
  logic [7:0][11:0]           model_adc_delay;
  logic [7:0][11:0]           model_ramp_length;
  logic [31:0]                model_status;
  logic [31:0]                model_fetch_data;

  qec_ring u_ring (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .dsp_config            (dsp_config),
    .adc_config            (adc_config),
    .ramp_config           (ramp_config),
    .soft_reset            (soft_reset),
    .stop_request          (stop_request),
    .stop_ack              (stop_ack),
    .domain_ready          (domain_ready),
    .config_pending        (3'b000),
    .fetch_request         (fetch_request),
    .fetch_response        (fetch_response),
    .fetch_response_update (fetch_response_update),
    .scan_en               (1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void expect_equal(string what, logic [127:0] actual, logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  // collect output flits and check the one-cycle pass
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({ring_out_valid, soft_reset, stop_request, fetch_request})) begin
        fail("unknown value on a control output");
      end
      if (ring_out_valid !== (last_in_valid && last_in_taken)) begin
        fail($sformatf("ring_out_valid %0d one cycle after ring_in_valid %0d", ring_out_valid, last_in_valid));
      end
      if (ring_out_valid) begin
        output_flits.push_back(ring_out_data);
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid during reset");
    end
    last_in_valid = ring_in_valid;
    last_in_data = ring_in_data;
    last_in_taken = rst_n;
    cycle++;
  end

  // drive one flit for a cycle
  task automatic drive(input logic valid, input logic [31:0] data);
    ring_in_valid = valid;
    ring_in_data = data;
    @(posedge clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
  endtask

  // send a packet, payload right after the header, and return the two output flits
  task automatic packet(input logic [31:0] header, input logic [31:0] payload, output logic [31:0] header_out,
                        output logic [31:0] payload_out);
    drive(1'b1, header);
    drive(1'b1, payload);
    @(posedge clk);
    #1;
    if (output_flits.size() < 2) begin
      fail($sformatf("%0d flits out for a packet", output_flits.size()));
      header_out = 'x;
      payload_out = 'x;
    end else begin
      header_out = output_flits.pop_front();
      payload_out = output_flits.pop_front();
    end
    if (output_flits.size() != 0) begin
      fail("extra flits out");
      output_flits.delete();
    end
  endtask

  function automatic logic [31:0] request_header(logic write, logic [3:0] tag, logic [15:0] address);
    return {RING_NODE_ID, 1'b0, write, 2'b00, tag, address};
  endfunction

  // access one register and check the response
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic [31:0] expected_value, input logic expected_error,
                        input logic expected_busy, input string what);
    logic [31:0] header;
    logic [31:0] header_out;
    logic [31:0] payload_out;
    logic [3:0] tag;
    tag = 4'($urandom);
    header = request_header(write, tag, address);
    header[21:20] = 2'($urandom);
    packet(header, data, header_out, payload_out);
    expect_equal({what, " header"}, header_out,
                 {RING_NODE_ID, 1'b1, write, expected_error, expected_busy, tag, address});
    expect_equal({what, " payload"}, payload_out, expected_value);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    access(1'b0, address, $urandom, expected, 1'b0, 1'b0, what);
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
                             input string what);
    access(1'b1, address, data, expected, 1'b0, 1'b0, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #1;
  endtask

  // answer a fetch from the domain side
  task automatic answer(input int domain, input logic [3:0] tag, input logic error, input logic [31:0] data);
    fetch_response[domain] = {tag, error, data};
    fetch_response_update[domain] = 1'b1;
    @(posedge clk);
    #1;
    fetch_response_update[domain] = 1'b0;
  endtask

  function automatic logic [31:0] status_word(logic [2:0] ready, logic [2:0] ack, logic open, logic done,
                                              logic error, logic [2:0] outstanding);
    return {17'd0, outstanding, 1'b0, error, done, open, 1'b0, ack, 1'b0, ready};
  endfunction

  // expected value of a plain register in the model
  function automatic logic [31:0] model_value(logic [15:0] address);
    if (address[15:3] == 13'h002) begin
      return {4'd0, model_ramp_length[address[2:0]], 4'd0, model_adc_delay[address[2:0]]};
    end
    case (address)
      16'h000: return RING_ID_VALUE;
      16'h001: return {11'd0, model_control};
      16'h002: return {16'd0, model_trim_gain};
      16'h003: return {29'd0, model_soft_reset};
      16'h004: return {29'd0, model_stop_request};
      16'h005: return model_status;
      16'h006: return {18'd0, model_fetch_address};
      16'h007: return model_fetch_data;
      16'h008: return {16'd0, model_fetch_timeout};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic model_mapped(logic [15:0] address);
    return address <= 16'h008 || address[15:3] == 13'h002;
  endfunction

  function automatic logic model_read_only(logic [15:0] address);
    return address == 16'h000 || address == 16'h005 || address == 16'h007;
  endfunction

  // apply a write to the model, return whether it was taken
  function automatic logic model_write(logic [15:0] address, logic [31:0] data);
    if (!model_mapped(address) || model_read_only(address)) begin
      return 1'b0;
    end
    if (address[15:3] == 13'h002) begin
      model_adc_delay[address[2:0]] = data[11:0];
      model_ramp_length[address[2:0]] = data[27:16];
      return 1'b1;
    end
    case (address)
      16'h001: begin
        if (data[12:8] < 1 || data[12:8] > FFT_POINTS / 2 - 1 || data[17:13] < 8 || data[17:13] > 16) begin
          return 1'b0;
        end
        model_control = data[20:0];
      end
      16'h002: model_trim_gain = data[15:0];
      16'h003: model_soft_reset = data[2:0];
      16'h004: model_stop_request = data[2:0];
      16'h008: model_fetch_timeout = data[15:0];
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void model_reset();
    model_control = 21'h1018A;
    model_trim_gain = 16'd1146;
    model_soft_reset = '0;
    model_stop_request = '0;
    model_fetch_address = '0;
    model_fetch_timeout = 16'd1000;
    for (int profile = 0; profile < 8; profile++) begin
      model_adc_delay[profile] = 12'd100;
      model_ramp_length[profile] = 12'd800;
    end
    model_fetch_data = '0;
  endfunction

  task automatic check_outputs(input string when);
    expect_equal({when, " measure_enable"}, dsp_config.measure_enable, model_control[0]);
    expect_equal({when, " gate_enable"}, dsp_config.gate_enable, model_control[1]);
    expect_equal({when, " ramp_enable"}, ramp_config.ramp_enable, model_control[2]);
    expect_equal({when, " dc_enable"}, adc_config.dc_enable, model_control[3]);
    expect_equal({when, " dc_shift"}, adc_config.dc_shift, model_control[7:4]);
    expect_equal({when, " tone_bin"}, dsp_config.tone_bin, model_control[12:8]);
    expect_equal({when, " average_chirps"}, dsp_config.average_chirps, model_control[17:13]);
    expect_equal({when, " loop_shift"}, dsp_config.loop_shift, model_control[19:18]);
    expect_equal({when, " trim_gain"}, dsp_config.trim_gain, model_trim_gain);
    expect_equal({when, " adc_delay"}, dsp_config.adc_delay, model_adc_delay);
    expect_equal({when, " ramp_length"}, ramp_config.ramp_length, model_ramp_length);
    expect_equal({when, " soft_reset"}, soft_reset, model_soft_reset);
    expect_equal({when, " stop_request"}, stop_request, model_stop_request);
  endtask

  function automatic logic [31:0] response(logic [31:0] header, logic error);
    return {header[31:24], 1'b1, header[22], error, 1'b0, header[19:0]};
  endfunction

  // drive a few cycles of flits, each with rst_n low where reset is 1, then one more edge
  task automatic stream(input logic valid[$], input logic [31:0] data[$], input logic reset[$] = {});
    output_flits.delete();
    foreach (valid[index]) begin
      rst_n = !(reset.size() > index && reset[index]);
      drive(valid[index], data[index]);
    end
    rst_n = 1'b1;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_flits(input string what, input logic [31:0] expected[$]);
    checks++;
    if (output_flits.size() != expected.size()) begin
      fail($sformatf("%s: %0d flits out, expected %0d", what, output_flits.size(), expected.size()));
    end else begin
      foreach (expected[index]) begin
        expect_equal($sformatf("%s flit %0d", what, index), output_flits[index], expected[index]);
      end
    end
    output_flits.delete();
  endtask

  // a flit that may be a header: a request to this node for ID, TRIM_GAIN or an unmapped address, or
  // anything that is no request to this node
  function automatic logic [31:0] random_flit();
    logic [15:0] addresses[4] = '{16'h000, 16'h002, 16'h009, 16'h0F0};
    logic [31:0] flit;
    flit = $urandom;
    if ($urandom_range(0, 1) == 0) begin
      flit[31:24] = RING_NODE_ID;
      flit[23] = 1'b0;
      flit[15:0] = addresses[$urandom_range(0, 3)];
    end else if (flit[31:24] == RING_NODE_ID) begin
      flit[23] = 1'b1;
    end
    return flit;
  endfunction

  // Drive random flits, about six cycles in ten valid, with rst_n low for one to three cycles now and
  // then, and check every output flit against the framing rule.
  task automatic random_stream(input int cycles);
    logic        low_seen;
    logic        header_last;
    logic [31:0] header_q;
    logic        expected_valid;
    logic [31:0] expected_data;
    logic        reset;
    logic        valid;
    logic [31:0] data;
    logic        error;
    int          reset_left;
    int          headers_taken;
    int          resets;

    low_seen = 1'b0;
    header_last = 1'b0;
    header_q = '0;
    reset_left = 0;
    headers_taken = 0;
    resets = 0;
    for (int index = 0; index < cycles; index++) begin
      if (reset_left == 0 && $urandom_range(0, 49) == 0) begin
        reset_left = $urandom_range(1, 3);
        resets++;
      end
      reset = reset_left > 0;
      if (reset) begin
        reset_left--;
      end
      valid = $urandom_range(0, 9) < 6;
      data = random_flit();

      // predict the flit that leaves after this edge
      expected_valid = 1'b0;
      expected_data = data;
      if (reset) begin
        low_seen = 1'b0;
        header_last = 1'b0;
        model_reset();
      end else begin
        expected_valid = valid;
        if (valid && low_seen) begin
          headers_taken++;
          header_q = data;
          if (data[31:23] == {RING_NODE_ID, 1'b0}) begin
            error = !model_mapped(data[15:0]) || (data[22] && model_read_only(data[15:0]));
            expected_data = response(data, error);
          end
        end else if (valid && header_last && header_q[31:23] == {RING_NODE_ID, 1'b0}) begin
          error = !model_mapped(header_q[15:0]) || (header_q[22] && model_read_only(header_q[15:0]));
          if (header_q[22] && !error) begin
            void'(model_write(header_q[15:0], data));
          end
          expected_data = model_value(header_q[15:0]);
        end
        header_last = valid && low_seen;
        low_seen = !valid;
      end

      rst_n = !reset;
      drive(valid, data);
      checks++;
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("random stream cycle %0d: ring_out_valid %b, expected %b", index, ring_out_valid,
                       expected_valid));
      end else if (expected_valid && ring_out_data !== expected_data) begin
        fail($sformatf("random stream cycle %0d: flit %h, expected %h", index, ring_out_data, expected_data));
      end
    end
    rst_n = 1'b1;
    output_flits.delete();
    $display("random stream: %0d headers taken, %0d resets", headers_taken, resets);
  endtask

  initial begin
    logic [31:0] header_out;
    logic [31:0] payload_out;
    logic [3:0] tag;
    logic [31:0] expected_value;
    logic expected_error;

    cycle = 0;
    errors = 0;
    checks = 0;
    last_in_valid = 1'b0;
    last_in_taken = 1'b0;
    rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    stop_ack = '0;
    domain_ready = '0;
    fetch_response = '0;
    fetch_response_update = '0;
    model_reset();

    // flits during reset are dropped
    $display("reset: flits dropped while in reset");
    repeat (3) begin
      ring_in_valid = 1'b1;
      ring_in_data = request_header(1'b0, 4'd0, 16'h000);
      @(posedge clk);
      #1;
    end
    ring_in_valid = 1'b0;
    rst_n = 1'b1;
    domain_ready = 3'b111;
    wait_cycles(1);

    // a header after the low cycle
    $display("reset values");
    read_check(16'h000, RING_ID_VALUE, "ID");
    check_outputs("after reset");
    for (int address = 1; address <= 8; address++) begin
      if (address != 5) begin
        read_check(16'(address), model_value(16'(address)), $sformatf("register 0x%03h", address));
      end
    end
    for (int profile = 0; profile < 8; profile++) begin
      read_check(16'h010 + 16'(profile), 32'h0320_0064, $sformatf("PROFILE[%0d]", profile));
    end
    wait_cycles(3);
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 0, 0, 3'b000), "STATUS with every domain ready");

    // status levels through the synchronizers
    $display("status synchronizers");
    stop_ack = 3'b101;
    domain_ready = 3'b011;
    wait_cycles(1);
    expect_equal("synchronized levels one edge after a change", {u_ring.stop_ack_sync, u_ring.domain_ready_sync},
                 6'b000_111);
    wait_cycles(1);
    expect_equal("synchronized levels two edges after a change", {u_ring.stop_ack_sync, u_ring.domain_ready_sync},
                 6'b101_011);
    read_check(16'h005, status_word(3'b011, 3'b101, 0, 0, 0, 3'b000), "STATUS after synchronization");
    stop_ack = 3'b000;
    domain_ready = 3'b111;
    wait_cycles(3);

    // unmapped and read-only accesses
    $display("unmapped and read-only accesses");
    access(1'b0, 16'h009, $urandom, 32'd0, 1'b1, 1'b0, "read 0x009");
    access(1'b0, 16'h00F, $urandom, 32'd0, 1'b1, 1'b0, "read 0x00F");
    access(1'b0, 16'h018, $urandom, 32'd0, 1'b1, 1'b0, "read 0x018");
    access(1'b0, 16'h810, $urandom, 32'd0, 1'b1, 1'b0, "read 0x810");
    access(1'b1, 16'h020, 32'hFFFF_FFFF, 32'd0, 1'b1, 1'b0, "write 0x020");
    access(1'b1, 16'h000, 32'h1234_5678, RING_ID_VALUE, 1'b1, 1'b0, "write ID");
    access(1'b1, 16'h007, 32'h1234_5678, 32'd0, 1'b1, 1'b0, "write FETCH_DATA");
    access(1'b1, 16'h005, 32'hFFFF_FFFF, status_word(3'b111, 3'b000, 0, 0, 0, 3'b000), 1'b1, 1'b0, "write STATUS");
    read_check(16'h000, RING_ID_VALUE, "ID after write");

    // register writes and configuration outputs
    $display("register writes");
    expected_value = {12'hFFF, 2'd2, 5'd12, 5'd3, 8'hF5};
    void'(model_write(16'h001, expected_value));
    write_check(16'h001, expected_value, {11'd0, expected_value[20:0]}, "CONTROL write");
    check_outputs("after CONTROL write");
    void'(model_write(16'h002, 32'hABCD_0123));
    write_check(16'h002, 32'hABCD_0123, 32'h0000_0123, "TRIM_GAIN write");
    void'(model_write(16'h013, 32'hF456_F789));
    write_check(16'h013, 32'hF456_F789, 32'h0456_0789, "PROFILE[3] write");
    void'(model_write(16'h003, 32'hFFFF_FFFD));
    write_check(16'h003, 32'hFFFF_FFFD, 32'h0000_0005, "SOFT_RESET write");
    void'(model_write(16'h004, 32'h0000_0006));
    write_check(16'h004, 32'h0000_0006, 32'h0000_0006, "STOP_REQUEST write");
    check_outputs("after writes");
    void'(model_write(16'h003, 32'd0));
    write_check(16'h003, 32'd0, 32'd0, "SOFT_RESET clear");
    void'(model_write(16'h004, 32'd0));
    write_check(16'h004, 32'd0, 32'd0, "STOP_REQUEST clear");

    // CONTROL field checks refuse the whole write
    $display("CONTROL field checks");
    begin
      logic [31:0] bad_values[6];
      logic [31:0] good_values[4];
      bad_values[0] = {12'd0, 2'd1, 5'd8, 5'd0, 8'h04};
      bad_values[1] = {12'd0, 2'd1, 5'd8, 5'(FFT_POINTS / 2), 8'h04};
      bad_values[2] = {12'd0, 2'd1, 5'd7, 5'd3, 8'h04};
      bad_values[3] = {12'd0, 2'd1, 5'd17, 5'd3, 8'h04};
      bad_values[4] = {12'd0, 2'd1, 5'd31, 5'd31, 8'h04};
      bad_values[5] = {12'd0, 2'd1, 5'd0, 5'd1, 8'h04};
      good_values[0] = {12'd0, 2'd3, 5'd8, 5'd1, 8'h04};
      good_values[1] = {12'd0, 2'd0, 5'd16, 5'(FFT_POINTS / 2 - 1), 8'h8B};
      good_values[2] = {12'd0, 2'd2, 5'd12, 5'd4, 8'h00};
      good_values[3] = 32'h0001018A;
      foreach (bad_values[index]) begin
        expected_value = {11'd0, model_control};
        if (model_write(16'h001, bad_values[index])) begin
          fail("model took a bad CONTROL value");
        end
        write_check(16'h001, bad_values[index], expected_value, $sformatf("refused CONTROL write %0d", index));
        read_check(16'h001, expected_value, "CONTROL after a refused write");
      end
      foreach (good_values[index]) begin
        void'(model_write(16'h001, good_values[index]));
        write_check(16'h001, good_values[index], good_values[index], $sformatf("CONTROL write %0d", index));
        check_outputs("after CONTROL write");
      end
    end

    // packets for other nodes and responses pass unchanged
    $display("packets of other nodes pass unchanged");
    for (int index = 0; index < 50; index++) begin
      logic [31:0] header;
      logic [31:0] payload;
      header = $urandom;
      if (index % 2 == 0) begin
        header[31:24] = RING_NODE_ID;
        header[23] = 1'b1;
      end else if (header[31:24] == RING_NODE_ID) begin
        header[31:24] = 8'h52;
      end
      payload = request_header(1'b1, 4'd3, 16'h003);
      payload[2:0] = 3'b111;
      packet(header, payload, header_out, payload_out);
      expect_equal("passing header", header_out, header);
      expect_equal("passing payload", payload_out, payload);
    end
    check_outputs("after passing packets");

    // random traffic against the register model
    $display("random traffic, %0d packets", RANDOM_PACKETS);
    model_status = status_word(3'b111, 3'b000, 0, 0, 0, 3'b000);
    for (int index = 0; index < RANDOM_PACKETS; index++) begin
      logic [31:0] header;
      logic [31:0] payload;
      logic [15:0] address;
      logic write;
      logic ours;
      int choice;
      choice = $urandom_range(0, 9);
      address = (choice < 7) ? 16'($urandom_range(0, 31)) : 16'($urandom);
      if (address == 16'h006) begin
        address = 16'h007;
      end
      write = 1'($urandom);
      ours = $urandom_range(0, 3) != 0;
      tag = 4'($urandom);
      header = {ours ? RING_NODE_ID : 8'h50, 1'b0, write, 2'($urandom), tag, address};
      payload = $urandom;
      if ($urandom_range(0, 3) == 0) begin
        payload[12:8] = 5'($urandom_range(1, FFT_POINTS / 2 - 1));
        payload[17:13] = 5'($urandom_range(8, 16));
      end
      if (address == 16'h003 || address == 16'h004) begin
        payload[2:0] = 3'($urandom);
      end
      packet(header, payload, header_out, payload_out);
      if (!ours) begin
        expect_equal("random passing header", header_out, header);
        expect_equal("random passing payload", payload_out, payload);
      end else begin
        expected_error = !model_mapped(address) || (write && model_read_only(address));
        if (write && !expected_error) begin
          void'(model_write(address, payload));
        end
        expected_value = model_value(address);
        expect_equal("random header", header_out, {RING_NODE_ID, 1'b1, write, expected_error, 1'b0, tag, address});
        expect_equal("random payload", payload_out, expected_value);
      end
      check_outputs("random traffic");
    end
    void'(model_write(16'h003, 32'd0));
    write_check(16'h003, 32'd0, 32'd0, "SOFT_RESET clear");

    // fetch answered in time
    $display("fetch answered");
    read_check(16'h008, {16'd0, model_fetch_timeout}, "FETCH_TIMEOUT");
    write_check(16'h006, 32'hFFFF_0ABC, 32'h0000_0ABC, "FETCH_ADDRESS to clk_dsp");
    expect_equal("request to clk_dsp", fetch_request[0], {4'd1, 12'hABC});
    read_check(16'h005, status_word(3'b111, 3'b000, 1, 0, 0, 3'b000), "STATUS with a fetch open");
    access(1'b1, 16'h006, 32'h0000_1001, 32'h0000_0ABC, 1'b1, 1'b1, "second FETCH_ADDRESS");
    expect_equal("request to clk_adc untouched", fetch_request[1], 16'd0);
    answer(0, 4'd0, 1'b0, 32'hBAD0_0000);
    answer(0, 4'd2, 1'b0, 32'hBAD0_0002);
    read_check(16'h005, status_word(3'b111, 3'b000, 1, 0, 0, 3'b000), "STATUS after answers with other tags");
    answer(0, 4'd1, 1'b0, 32'h1234_5678);
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 1, 0, 3'b000), "STATUS after the answer");
    read_check(16'h007, 32'h1234_5678, "FETCH_DATA");

    // next fetch to the same domain gets the next tag, an answer with error closes it with error
    write_check(16'h006, 32'h0000_0ABC, 32'h0000_0ABC, "FETCH_ADDRESS again");
    expect_equal("request to clk_dsp again", fetch_request[0], {4'd2, 12'hABC});
    read_check(16'h005, status_word(3'b111, 3'b000, 1, 0, 0, 3'b000), "STATUS with the second fetch open");
    answer(0, 4'd2, 1'b1, 32'h0000_00EE);
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 0, 1, 3'b000), "STATUS after an answer with error");

    // refusals by domain
    $display("refused fetches");
    write_check(16'h006, 32'h0000_3123, 32'h0000_0ABC, "FETCH_ADDRESS to domain 3");
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 0, 1, 3'b000), "STATUS after domain 3");
    domain_ready = 3'b011;
    wait_cycles(3);
    write_check(16'h006, 32'h0000_2010, 32'h0000_0ABC, "FETCH_ADDRESS to clk_ramp in reset");
    expect_equal("request to clk_ramp untouched", fetch_request[2], 16'd0);
    domain_ready = 3'b111;
    wait_cycles(3);
    write_check(16'h006, 32'h0000_2010, 32'h0000_2010, "FETCH_ADDRESS to clk_ramp");
    expect_equal("request to clk_ramp", fetch_request[2], {4'd1, 12'h010});
    answer(2, 4'd1, 1'b0, 32'h0000_0200);
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 1, 0, 3'b000), "STATUS after the clk_ramp answer");
    read_check(16'h007, 32'h0000_0200, "FETCH_DATA from clk_ramp");
    write_check(16'h006, 32'h0000_3004, 32'h0000_2010, "FETCH_ADDRESS to domain 3 after a good fetch");
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 0, 1, 3'b000), "STATUS after a refusal clears ready");
    read_check(16'h007, 32'h0000_0200, "FETCH_DATA kept after a refusal");

    // time-out marks the domain outstanding
    $display("fetch time-out");
    void'(model_write(16'h008, 32'd5));
    write_check(16'h008, 32'd5, 32'd5, "FETCH_TIMEOUT");
    write_check(16'h006, 32'h0000_1001, 32'h0000_1001, "FETCH_ADDRESS to clk_adc");
    expect_equal("request to clk_adc", fetch_request[1], {4'd1, 12'h001});
    begin
      int open_cycles;
      open_cycles = 0;
      while (u_ring.u_fetch_window.fetch_open && open_cycles < 100) begin
        open_cycles++;
        @(posedge clk);
        #1;
      end
      // the window opened at the payload's edge, one cycle before the count starts
      expect_equal("cycles open before the time-out", open_cycles, 4);
    end
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 0, 1, 3'b010), "STATUS after the time-out");
    void'(model_write(16'h008, 32'd1000));
    write_check(16'h008, 32'd1000, 32'd1000, "FETCH_TIMEOUT back");
    access(1'b1, 16'h006, 32'h0000_1002, 32'h0000_1001, 1'b0, 1'b0, "FETCH_ADDRESS to the outstanding domain");
    expect_equal("request to clk_adc held", fetch_request[1], {4'd1, 12'h001});
    write_check(16'h006, 32'h0000_0005, 32'h0000_0005, "FETCH_ADDRESS to clk_dsp while clk_adc is outstanding");
    expect_equal("request to clk_dsp", fetch_request[0], {4'd3, 12'h005});
    answer(1, 4'd1, 1'b0, 32'h0000_1111);
    read_check(16'h005, status_word(3'b111, 3'b000, 1, 0, 0, 3'b000), "late answer clears the outstanding mark");
    answer(0, 4'd3, 1'b0, 32'h0000_0033);
    read_check(16'h007, 32'h0000_0033, "FETCH_DATA from clk_dsp, not the late answer");
    write_check(16'h006, 32'h0000_1002, 32'h0000_1002, "FETCH_ADDRESS to clk_adc after the late answer");
    expect_equal("request to clk_adc", fetch_request[1], {4'd2, 12'h002});
    answer(1, 4'd1, 1'b0, 32'hBAD0_1111);
    read_check(16'h005, status_word(3'b111, 3'b000, 1, 0, 0, 3'b000), "repeated old answer discarded");
    answer(1, 4'd2, 1'b0, 32'h0000_2222);
    read_check(16'h007, 32'h0000_2222, "FETCH_DATA from clk_adc");

    // answer in the time-out cycle is taken
    void'(model_write(16'h008, 32'd5));
    write_check(16'h008, 32'd5, 32'd5, "FETCH_TIMEOUT");
    write_check(16'h006, 32'h0000_1003, 32'h0000_1003, "FETCH_ADDRESS for a last-cycle answer");
    wait_cycles(3);
    answer(1, 4'd3, 1'b0, 32'h0000_3333);
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 1, 0, 3'b000), "answer in the last cycle");
    read_check(16'h007, 32'h0000_3333, "FETCH_DATA of the last-cycle answer");

    // domain reset closes an open fetch
    $display("domain reset during a fetch");
    void'(model_write(16'h008, 32'd1000));
    write_check(16'h008, 32'd1000, 32'd1000, "FETCH_TIMEOUT back");
    write_check(16'h006, 32'h0000_0077, 32'h0000_0077, "FETCH_ADDRESS to clk_dsp");
    expect_equal("request to clk_dsp", fetch_request[0], {4'd4, 12'h077});
    domain_ready = 3'b110;
    wait_cycles(3);
    read_check(16'h005, status_word(3'b110, 3'b000, 0, 0, 1, 3'b000), "STATUS after the domain reset");
    domain_ready = 3'b111;
    wait_cycles(3);
    answer(0, 4'd0, 1'b0, 32'd0);
    answer(0, 4'd4, 1'b0, 32'hBAD0_0077);
    read_check(16'h005, status_word(3'b111, 3'b000, 0, 0, 1, 3'b000), "answers after the reset discarded");
    read_check(16'h007, 32'h0000_3333, "FETCH_DATA unchanged");

    // tags wrap from 15 to 1
    $display("tag wrap");
    for (int index = 0; index < 16; index++) begin
      logic [3:0] expected_tag;
      expected_tag = 4'((4 + index) % 15 + 1);
      write_check(16'h006, 32'h0000_0010 + 32'(index), 32'h0000_0010 + 32'(index), "FETCH_ADDRESS in the tag run");
      expect_equal("tag", fetch_request[0].tag, expected_tag);
      answer(0, expected_tag, 1'b0, 32'(index));
      read_check(16'h007, 32'(index), "FETCH_DATA in the tag run");
    end

    // framing: a header needs a sampled low cycle before it, and its payload is the next cycle's flit
    $display("framing");
    void'(model_write(16'h002, 32'd1300));
    write_check(16'h002, 32'd1300, 32'd1300, "TRIM_GAIN before the framing cases");
    begin
      logic [31:0] read_id;
      logic [31:0] write_gain;
      logic [31:0] read_gain;
      read_id = request_header(1'b0, 4'd1, 16'h000);
      write_gain = request_header(1'b1, 4'd2, 16'h002);
      read_gain = request_header(1'b0, 4'd3, 16'h002);

      // a packet right after another one, with no low cycle between, passes unchanged
      stream('{1, 1, 1, 1, 0}, '{read_id, $urandom, write_gain, 32'd7, 0});
      expect_flits("back-to-back packets", '{response(read_id, 1'b0), RING_ID_VALUE, write_gain, 32'd7});
      read_check(16'h002, 32'd1300, "TRIM_GAIN after a write that followed a packet directly");

      // a header with no flit after it changes nothing, and the next packet is taken
      stream('{1, 0, 1, 1, 0}, '{write_gain, 0, read_gain, $urandom, 0});
      expect_flits("header without payload", '{response(write_gain, 1'b0), response(read_gain, 1'b0), 32'd1300});
      check_outputs("after a header without payload");

      // flits after a payload pass unchanged, whatever they hold
      stream('{1, 1, 1, 1, 1, 0}, '{read_gain, $urandom, write_gain, 32'd9, read_id, 0});
      expect_flits("a run of five flits", '{response(read_gain, 1'b0), 32'd1300, write_gain, 32'd9, read_id});
      read_check(16'h002, 32'd1300, "TRIM_GAIN after a run of flits");

      // rst_n over a header: its payload is the first flit seen and passes unchanged
      $display("resets inside packets");
      stream('{1, 1, 0}, '{write_gain, write_gain, 0}, '{1, 0, 0});
      model_reset();
      expect_flits("payload first after rst_n", '{write_gain});
      read_check(16'h002, 32'd1146, "first packet after a reset that ended before a payload");
      check_outputs("after a reset that ended before a payload");

      // rst_n ends inside a run of flits: nothing in the run is taken
      void'(model_write(16'h002, 32'd1301));
      write_check(16'h002, 32'd1301, 32'd1301, "TRIM_GAIN before a reset inside a run");
      stream('{1, 1, 1, 1, 0}, '{read_id, $urandom, write_gain, 32'd11, 0}, '{1, 1, 0, 0, 0});
      model_reset();
      expect_flits("run continuing after rst_n", '{write_gain, 32'd11});
      read_check(16'h002, 32'd1146, "first packet after a reset that ended inside a run");

      // The segment must sample a low cycle itself: a header on the first cycle after rst_n passes
      // unchanged even though the cycle before it was low.
      stream('{0, 1, 1, 0}, '{0, write_gain, 32'd13, 0}, '{1, 0, 0, 0});
      expect_flits("header on the first cycle after rst_n", '{write_gain, 32'd13});
      read_check(16'h002, 32'd1146, "first packet after a header that came too early");

      // rst_n over a payload: the header has left and is lost with the reset, and nothing changes
      void'(model_write(16'h002, 32'd1302));
      write_check(16'h002, 32'd1302, 32'd1302, "TRIM_GAIN before a reset over a payload");
      stream('{1, 1, 0, 0}, '{write_gain, 32'd15, 0, 0}, '{0, 1, 0, 0});
      model_reset();
      expect_flits("payload dropped in rst_n", '{});
      read_check(16'h002, 32'd1146, "first packet after a reset over a payload");
      check_outputs("after a reset over a payload");
    end

    // random flits and resets against a model of the framing
    $display("random flit stream, %0d cycles", RANDOM_CYCLES);
    random_stream(RANDOM_CYCLES);
    wait_cycles(1);
    read_check(16'h002, {16'd0, model_trim_gain}, "TRIM_GAIN after the random stream");
    check_outputs("after the random stream");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "qec_ring_tb FAILED");
    end
    $display("qec_ring_tb PASSED");
    $finish;
  end

endmodule
