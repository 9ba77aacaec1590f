// Segment FFT unit testbench

module qec_fft_tb #(
  parameter int POINTS = qec_pkg::FFT_POINTS
);

  localparam int MAX_ERRORS = 20;

  // cycles from a segment's first sample to out_valid, given by the run script
  int latency = 0;

  typedef struct {
    int start;
    int tag;
    int tone_re;
    int tone_im;
    int image_re;
    int image_im;
  } pending_t;

  logic                clk;
  logic                rst_n;
  logic                phase_zero;
  logic                in_valid;
  logic signed [11:0]  in_re;
  logic signed [11:0]  in_im;
  logic [7:0]          in_tag;
  logic [4:0]          tone_bin;
  logic                out_valid;
  logic [7:0]          out_tag;
  logic signed [16:0]  tone_re;
  logic signed [16:0]  tone_im;
  logic signed [16:0]  image_re;
  logic signed [16:0]  image_im;
  logic                busy;

  pending_t pending[$];
  int cycle;
  int errors;
  int checked;
  int last_phase_zero;

  qec_fft #(.POINTS(POINTS), .TAG_WIDTH(8)) u_fft (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase_zero (phase_zero),
    .in_valid   (in_valid),
    .in_re      (in_re),
    .in_im      (in_im),
    .in_tag     (in_tag),
    .tone_bin   (tone_bin),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .tone_re    (tone_re),
    .tone_im    (tone_im),
    .image_re   (image_re),
    .image_im   (image_im),
    .busy       (busy),
    .scan_en    (1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // check outputs at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({phase_zero, out_valid, busy})) begin
        fail("unknown value on phase_zero, out_valid or busy");
      end
      if (phase_zero) begin
        if (last_phase_zero >= 0 && cycle - last_phase_zero != POINTS) begin
          fail($sformatf("phase_zero after %0d cycles", cycle - last_phase_zero));
        end
        last_phase_zero = cycle;
      end

      if (busy !== (pending.size() != 0 && pending[0].start < cycle)) begin
        fail($sformatf("busy is %0d with %0d segments pending", busy, pending.size()));
      end

      if (out_valid) begin
        if (pending.size() == 0) begin
          fail("out_valid without a segment");
        end else begin
          pending_t head;
          head = pending.pop_front();
          if (cycle - head.start != latency) begin
            fail($sformatf("latency %0d, expected %0d", cycle - head.start, latency));
          end
          if (out_tag !== head.tag[7:0] || int'(tone_re) !== head.tone_re || int'(tone_im) !== head.tone_im ||
              int'(image_re) !== head.image_re || int'(image_im) !== head.image_im) begin
            fail($sformatf("tag %0d tone %0d %0d image %0d %0d, expected tag %0d tone %0d %0d image %0d %0d",
                           out_tag, tone_re, tone_im, image_re, image_im,
                           head.tag, head.tone_re, head.tone_im, head.image_re, head.image_im));
          end
          checked++;
        end
      end else if (pending.size() != 0 && cycle - pending[0].start >= latency) begin
        fail($sformatf("no out_valid %0d cycles after segment start", cycle - pending[0].start));
        void'(pending.pop_front());
      end
    end
    cycle++;
  end

  // drive segments from the stimulus file
  initial begin
    string stimulus_path;
    string expected_path;
    int stimulus_file;
    int expected_file;
    int fields;
    int next_tone_bin;
    int tag;
    int gap;
    int sample_re [POINTS];
    int sample_im [POINTS];
    int segments;
    pending_t entry;

    if (!$value$plusargs("latency=%d", latency) || latency <= 0) begin
      $fatal(1, "no expected latency: give +latency=N");
    end
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "stimulus.txt";
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "expected.txt";
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_path, expected_path);
    end

    cycle = 0;
    errors = 0;
    checked = 0;
    segments = 0;
    last_phase_zero = -1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    in_tag = '0;
    tone_bin = 5'd1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("points %0d, latency %0d, reading %s", POINTS, latency, stimulus_path);

    while ($fscanf(stimulus_file, "%d %d %d", next_tone_bin, tag, gap) == 3) begin
      for (int index = 0; index < POINTS; index++) begin
        fields = $fscanf(stimulus_file, "%d %d", sample_re[index], sample_im[index]);
        if (fields != 2) begin
          $fatal(1, "stimulus cut short in segment %0d", segments);
        end
      end
      entry.tag = tag;
      fields = $fscanf(expected_file, "%d %d %d %d %d", entry.tag, entry.tone_re, entry.tone_im,
                       entry.image_re, entry.image_im);
      if (fields != 5 || entry.tag != tag) begin
        $fatal(1, "expected file does not match stimulus at segment %0d", segments);
      end

      // change the tone bin only while idle
      if (next_tone_bin != int'(tone_bin)) begin
        in_valid = 1'b0;
        while (pending.size() != 0 || busy) begin
          @(posedge clk);
          #1;
        end
        tone_bin = 5'(next_tone_bin);
        $display("tone bin %0d from cycle %0d, %0d segments checked", next_tone_bin, cycle, checked);
      end

      // idle with noise on the data inputs
      for (int index = 0; index < gap || !phase_zero; index++) begin
        in_valid = 1'b0;
        in_re = 12'($urandom);
        in_im = 12'($urandom);
        in_tag = 8'($urandom);
        @(posedge clk);
        #1;
      end

      // one segment from phase zero
      entry.start = cycle;
      pending.push_back(entry);
      for (int index = 0; index < POINTS; index++) begin
        in_valid = 1'b1;
        in_re = 12'(sample_re[index]);
        in_im = 12'(sample_im[index]);
        in_tag = (index == 0) ? 8'(tag) : 8'($urandom);
        @(posedge clk);
        #1;
      end
      segments++;
    end

    // flush with zeros and no valid input
    in_valid = 1'b0;
    in_re = 12'($urandom);
    in_im = 12'($urandom);
    repeat (latency + 2 * POINTS) @(posedge clk);
    #1;

    if (pending.size() != 0) begin
      fail($sformatf("%0d segments never came out", pending.size()));
    end
    if (checked != segments || segments == 0) begin
      fail($sformatf("%0d segments sent, %0d checked", segments, checked));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors, %0d of %0d segments checked", errors, checked, segments);
    end
    $display("PASS %0d segments at %0d points, latency %0d cycles", checked, POINTS, latency);
    $finish;
  end

endmodule
