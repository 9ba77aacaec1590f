// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, CHAIN_LENGTH, CHAIN_PORT, CHAIN_CLOCK, RESET_PINS and the reset pin watches
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 32;
  localparam int REPORTED_FAULTS = 8;

  // Give each clock its own phase, because the domains are asynchronous in scan_shift too.
  localparam real DSP_PHASE_NS = 3.0;
  localparam real ADC_PHASE_NS = 11.0;
  localparam real RAMP_PHASE_NS = 17.0;
  localparam real RING_PHASE_NS = 29.0;

  // design ports
  logic        clk_dsp = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_ramp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [11:0] adc_sample = '0;
  logic        adc_valid = 1'b0;
  logic        ramp_profile_strobe = 1'b0;
  logic [2:0]  ramp_profile = '0;
  logic        ramp_chirp_start = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire  [9:0]  trim0;
  wire  [9:0]  trim1;
  wire  [9:0]  trim2;
  wire  [9:0]  trim3;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;

  guapore_qec dut (
    .adc_i0              (adc_sample),
    .adc_q0              (adc_sample),
    .adc_i1              (adc_sample),
    .adc_q1              (adc_sample),
    .adc_i2              (adc_sample),
    .adc_q2              (adc_sample),
    .adc_i3              (adc_sample),
    .adc_q3              (adc_sample),
    .adc_valid           (adc_valid),
    .clk_adc             (clk_adc),
    .trim0               (trim0),
    .trim1               (trim1),
    .trim2               (trim2),
    .trim3               (trim3),
    .clk_dsp             (clk_dsp),
    .clk_ramp            (clk_ramp),
    .ramp_profile_strobe (ramp_profile_strobe),
    .ramp_profile        (ramp_profile),
    .ramp_chirp_start    (ramp_chirp_start),
    .clk_ring            (clk_ring),
    .rst_n               (rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // clocks
  initial begin
    #(DSP_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    #(ADC_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #(RAMP_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_ramp = ~clk_ramp;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // reset pin watch
  bit watching = 1'b0;
  int reset_pins = 0;
  int reset_faults = 0;

  function automatic void count_reset_pin();
    reset_pins++;
  endfunction

  function automatic void reset_pin_fault(string pin, logic level);
    reset_faults++;
    if (reset_faults <= REPORTED_FAULTS)
      $display("scan: %0.1f ns: %s is %b while the chains shift", $realtime, pin, level);
  endfunction

  // Use a private random generator, so that a run repeats in every simulator.
  function automatic longint unsigned random_step(inout longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  task automatic wait_falling(string clock);
    case (clock)
      "clk_dsp":  @(negedge clk_dsp);
      "clk_adc":  @(negedge clk_adc);
      "clk_ramp": @(negedge clk_ramp);
      "clk_ring": @(negedge clk_ring);
      default:    $fatal(1, "scan: no clock %s in the testbench", clock);
    endcase
  endtask

  int shift_cycles = 0;
  int passed = 0;
  int failed = 0;
  string results [CHAINS];

  // Shift one chain. The scan input changes at the falling edge of the chain's clock, and the scan
  // output is sampled at the same edge just before, so bit n comes out at edge n + length.
  task automatic shift_chain(int chain, longint unsigned seed);
    int length = CHAIN_LENGTH[chain];
    longint unsigned state = seed ^ (64'h9E37_79B9_7F4A_7C15 * longint'(chain + 1));
    bit   pattern [];
    logic observed [];
    int wrong = 0;
    int unknown = 0;
    int first_wrong = -1;
    int delay = -1;
    string verdict;

    // draw the pattern
    pattern = new[shift_cycles];
    observed = new[shift_cycles + 1];
    foreach (pattern[n])
      pattern[n] = random_step(state) >> 63;

    // shift
    for (int n = 0; n <= shift_cycles; n++) begin
      wait_falling(CHAIN_CLOCK[chain]);
      observed[n] = scan_out[chain];
      if (n < shift_cycles)
        scan_in[chain] = pattern[n];
    end

    // compare once the chain has filled
    for (int n = length; n <= shift_cycles; n++) begin
      if ($isunknown(observed[n]))
        unknown++;
      if (observed[n] !== pattern[n - length]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = n;
      end
    end

    // find the delay that the output shows, over the last EXTRA_BITS bits
    if (wrong > 0) begin
      for (int candidate = 0; candidate <= shift_cycles - EXTRA_BITS + 1 && delay < 0; candidate++) begin
        bit match = 1'b1;
        for (int n = shift_cycles - EXTRA_BITS + 1; n <= shift_cycles; n++)
          if (observed[n] !== pattern[n - candidate])
            match = 1'b0;
        if (match)
          delay = candidate;
      end
    end

    if (wrong == 0) begin
      passed++;
      verdict = $sformatf("pass, %0d bits checked", shift_cycles - length + 1);
    end else begin
      failed++;
      verdict = $sformatf("FAIL, %0d of %0d bits wrong, %0d unknown, first at edge %0d, %s",
                          wrong, shift_cycles - length + 1, unknown, first_wrong,
                          delay < 0 ? "the output follows no delay" :
                          $sformatf("the output follows a delay of %0d", delay));
    end
    results[chain] = $sformatf("scan: chain %0d %s %s %0d flops: %s", chain, CHAIN_PORT[chain],
                               CHAIN_CLOCK[chain], length, verdict);
  endtask

  // stop a run that hangs
  initial begin
    wait (shift_cycles > 0);
    #((shift_cycles + 16) * PERIOD_NS);
    $fatal(1, "scan: the shift did not finish");
  end

  longint unsigned seed = 64'd1;
  int longest = 0;
  int shortest = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      if (shortest == 0 || CHAIN_LENGTH[chain] < shortest)
        shortest = CHAIN_LENGTH[chain];
    end
    shift_cycles = longest + EXTRA_BITS;

    // check the netlist against the chain list
    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS)
      $fatal(1, "scan: the netlist has %0d scan inputs and %0d scan outputs, the chain list %0d chains",
             $bits(dut.scan_in), $bits(dut.scan_out), CHAINS);

    // let the constant nets settle before watching the reset pins
    #1;
    if (reset_pins != RESET_PINS)
      $fatal(1, "scan: %0d reset and set pins are watched, the netlist has %0d", reset_pins, RESET_PINS);
    watching = 1'b1;
    $display("scan: %0d chains of %0d to %0d flops, %0d shift cycles at %0.1f ns, %0d reset and set pins watched",
             CHAINS, shortest, longest, shift_cycles, PERIOD_NS, reset_pins);

    // shift every chain at once
    foreach (CHAIN_LENGTH[chain]) begin
      fork
        automatic int index = chain;
        shift_chain(index, seed);
      join_none
    end
    wait fork;
    watching = 1'b0;

    // report
    foreach (results[chain])
      $display("%s", results[chain]);
    if (reset_faults == 0) begin
      passed++;
      $display("scan: resets: all %0d reset and set pins held at 1: pass", reset_pins);
    end else begin
      failed++;
      $display("scan: resets: FAIL, %0d changes of a reset or set pin while the chains shifted", reset_faults);
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "scan: %0d of %0d checks failed", failed, passed + failed);
    $finish;
  end

endmodule
