diff --git a/tb/guapore_qec_tb.sv b/tb/guapore_qec_tb.sv
index 09b64e9..92227c1 100644
--- a/tb/guapore_qec_tb.sv
+++ b/tb/guapore_qec_tb.sv
@@ -229,6 +229,7 @@ module guapore_qec_tb;
   `include "guapore_qec_tb_cases.svh"
   `include "guapore_qec_tb_runs.svh"
   `include "guapore_qec_tb_bus.svh"
+  `include "guapore_qec_tb_pending.svh"
 
   // finish a run
   task automatic finish_run();
diff --git a/tb/guapore_qec_tb_bus.svh b/tb/guapore_qec_tb_bus.svh
index ca23f60..4887ccd 100644
--- a/tb/guapore_qec_tb_bus.svh
+++ b/tb/guapore_qec_tb_bus.svh
@@ -20,6 +20,7 @@
   localparam int OP_SYNC_COMMITS = 16;
   localparam int OP_WRITE_BURST = 17;
   localparam int OP_CHECK_CHIRPS = 18;
+  localparam int OP_STATUS_TRACE = 19;
 
   int        op_code = '0;
   bit        op_pending = '0;
@@ -60,6 +61,7 @@
         OP_SYNC_COMMITS:  do_sync_commits(op_domain);
         OP_WRITE_BURST:   do_ring_write_burst(16'(op_address), op_values);
         OP_CHECK_CHIRPS:  do_check_all_chirps();
+        OP_STATUS_TRACE:  do_status_trace(op_count, op_address);
         default:          fail_now($sformatf("bus operation %0d unknown", op_code));
       endcase
       op_pending = 1'b0;
diff --git a/tb/guapore_qec_tb_pending.svh b/tb/guapore_qec_tb_pending.svh
new file mode 100644
index 0000000..8af65de
--- /dev/null
+++ b/tb/guapore_qec_tb_pending.svh
@@ -0,0 +1,554 @@
+// Configuration not yet sent: STATUS[18:16]
+
+  localparam int STATUS_PENDING = 16;
+  localparam int PENDING_POLLS = 8;
+  localparam int TRACE_READS = 24;
+
+  // STATUS reads between the two writes of a soft reset pulse. The pulse then lasts nine clk_ring cycles
+  // or more, long enough for the ready bit to read 0 at one read at least, also for clk_dsp.
+  localparam int PULSE_READS = 2;
+
+  // After a domain's ready bit has risen from a soft reset, its bit must read 0 within this many
+  // clk_ring cycles. The resend waits for the domain's first capture and its acknowledge, about three
+  // cycles; a bit that also waited for the resend's own handshake would take about twice that.
+  localparam int RESEND_FALL_CYCLES = 5;
+
+  function automatic string domain_name(int domain);
+    case (domain)
+      DOMAIN_DSP: return "clk_dsp";
+      DOMAIN_ADC: return "clk_adc";
+      default:    return "clk_ramp";
+    endcase
+  endfunction
+
+  // Keep a reference of each domain's crossing: the word in its held register, whether a transfer waits
+  // for the domain's clock, and whether a resend is owed. It is exact only from a settled state, while
+  // the bench itself holds the domain's clock stopped, gated or in reset.
+  bit [127:0] config_held [3] = '{default: 0};
+  bit         config_open [3] = '{default: 0};
+  bit         config_owed [3] = '{default: 0};
+  bit         config_known [3] = '{default: 0};
+  bit         config_blocked [3] = '{default: 0};
+  int         resend_fall_worst [3] = '{default: 0};
+  int         early_zero_cycles [3] = '{default: 0};
+
+  // form a domain's configuration word from the register shadows
+  function automatic bit [127:0] config_word(int domain);
+    bit [127:0] word;
+    word = '0;
+    case (domain)
+      DOMAIN_DSP: begin
+        word[31:0] = dsp_config_expected();
+        word[47:32] = shadow_trim_gain[15:0];
+        foreach (shadow_profile[p])
+          word[48 + 12 * p +: 12] = shadow_profile[p][11:0];
+      end
+      DOMAIN_ADC: word[31:0] = adc_config_expected();
+      default: begin
+        word[2] = shadow_control[2];
+        foreach (shadow_profile[p])
+          word[48 + 12 * p +: 12] = shadow_profile[p][27:16];
+      end
+    endcase
+    return word;
+  endfunction
+
+  function automatic bit config_pending(int domain);
+    return config_owed[domain] || config_word(domain) != config_held[domain];
+  endfunction
+
+  function automatic void config_settle(int domain);
+    config_held[domain] = config_word(domain);
+    config_open[domain] = 1'b0;
+    config_owed[domain] = 1'b0;
+    config_known[domain] = 1'b1;
+    config_blocked[domain] = 1'b0;
+  endfunction
+
+  // Follow a write. A held word is loaded only when no transfer is open, and a running domain's
+  // transfer closes at a time the bench does not know.
+  function automatic void config_written();
+    for (int domain = 0; domain < 3; domain++) begin
+      if (!config_known[domain] || config_word(domain) == config_held[domain])
+        continue;
+      if (!config_blocked[domain])
+        config_known[domain] = 1'b0;
+      else if (!config_open[domain] && !config_owed[domain]) begin
+        config_held[domain] = config_word(domain);
+        config_open[domain] = 1'b1;
+      end
+    end
+  endfunction
+
+  // The reset reached the domain: the resend is owed and waits for the reset's end.
+  function automatic void config_reset_reached(int domain);
+    config_held[domain] = config_word(domain);
+    config_open[domain] = 1'b1;
+    config_owed[domain] = 1'b1;
+    config_known[domain] = 1'b1;
+    config_blocked[domain] = 1'b1;
+  endfunction
+
+  function automatic void config_forget();
+    config_known = '{default: 0};
+    config_blocked = '{default: 0};
+  endfunction
+
+  function automatic void config_block(int domain);
+    config_blocked[domain] = 1'b1;
+  endfunction
+
+  function automatic void config_release(int domain);
+    config_blocked[domain] = 1'b0;
+    config_known[domain] = 1'b0;
+  endfunction
+
+  // compare the bits of a STATUS word with the reference
+  function automatic void config_compare(bit [31:0] status, string what);
+    for (int domain = 0; domain < 3; domain++)
+      if (config_known[domain] && status[STATUS_PENDING + domain] != config_pending(domain))
+        error($sformatf("%s: STATUS %h, %s configuration not yet sent reads %b, expected %b", what, status,
+                        domain_name(domain), status[STATUS_PENDING + domain], config_pending(domain)));
+  endfunction
+
+  task automatic pending_expect(input string what);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    config_compare(status, what);
+  endtask
+
+  // Poll until no configuration waits, then let every open transfer close.
+  task automatic pending_settle(input string what);
+    bit [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while (status[18:16] != 3'b000 && polls < 4 * PENDING_POLLS);
+    if (status[18:16] != 3'b000)
+      error($sformatf("%s: configuration still not sent after %0d polls with every clock running (STATUS %h)", what,
+                      polls, status));
+    repeat (16)
+      @(posedge clk_ring);
+    for (int domain = 0; domain < 3; domain++)
+      config_settle(domain);
+  endtask
+
+  // Poll until a domain's bit falls, checking the others against the reference at every poll.
+  task automatic pending_fall(input int domain, input int polls_allowed, input string what);
+    bit [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+      config_compare(status, what);
+    end while (status[STATUS_PENDING + domain] && polls < polls_allowed);
+    if (status[STATUS_PENDING + domain])
+      error($sformatf("%s: %s configuration not yet sent after %0d polls (STATUS %h)", what, domain_name(domain),
+                      polls, status));
+    config_settle(domain);
+  endtask
+
+  function automatic void set_domain_run(int domain, bit run);
+    case (domain)
+      DOMAIN_DSP: dsp_run = run;
+      DOMAIN_ADC: adc_run = run;
+      default:    ramp_run = run;
+    endcase
+  endfunction
+
+  // Stop clk_dsp, clk_adc and clk_ramp, change each domain's word twice, then restart the clocks in the
+  // given order. The first change of a stopped domain is loaded into the held word at once and its bit
+  // stays 0; the second waits behind the open transfer and raises it. A refused write, a write of the
+  // same value and a write to another domain's field leave the bits as they are. Writing back the held
+  // word clears the bit, since nothing newer is left to send.
+  task automatic pending_stop_check(input int order [3], input int profile, input string what);
+    bit [31:0] control;
+    bit [31:0] changed;
+    bit [31:0] value;
+    bit [31:0] first;
+    bit [31:0] second;
+
+    pending_settle(what);
+    control = shadow_control;
+    changed = {control[31:8], 4'(control[7:4] + 1), control[3:0]};
+    first = profile_word(profile_length(profile) + 17, profile_delay(profile) + 5);
+    second = profile_word(profile_length(profile) + 29, profile_delay(profile) + 11);
+    dsp_run = 1'b0;
+    adc_run = 1'b0;
+    ramp_run = 1'b0;
+    repeat (4)
+      @(posedge clk_ring);
+    for (int domain = 0; domain < 3; domain++)
+      config_block(domain);
+
+    // change each domain once, then again
+    reg_write(REG_PROFILE + 16'(profile), first);
+    pending_expect({what, ": first PROFILE write with the clocks stopped"});
+    reg_write(REG_CONTROL, changed);
+    pending_expect({what, ": first dc_shift write with clk_adc stopped"});
+    reg_write(REG_PROFILE + 16'(profile), second);
+    pending_expect({what, ": second PROFILE write with the clocks stopped"});
+    reg_write(REG_CONTROL, control);
+    pending_expect({what, ": second dc_shift write with clk_adc stopped"});
+
+    // write nothing new
+    reg_write(REG_CONTROL, {control[31:18], 5'd0, control[12:8], 4'(~control[7:4]), ~control[3:0]});
+    pending_expect({what, ": refused CONTROL write"});
+    reg_write(REG_PROFILE + 16'(profile), second);
+    pending_expect({what, ": PROFILE written with its own value"});
+    reg_write(REG_TRIM_GAIN, shadow_trim_gain);
+    pending_expect({what, ": TRIM_GAIN written with its own value"});
+
+    // write back the held word, then the newer one
+    reg_write(REG_PROFILE + 16'(profile), first);
+    pending_expect({what, ": PROFILE written back to the held word"});
+    reg_write(REG_PROFILE + 16'(profile), second);
+    pending_expect({what, ": PROFILE written again past the held word"});
+    progress($sformatf("%s: bits %b with the three clocks stopped, rising on the second change of each domain",
+                       what, {config_pending(DOMAIN_RAMP), config_pending(DOMAIN_ADC), config_pending(DOMAIN_DSP)}));
+
+    // restart the clocks one at a time
+    foreach (order[index]) begin
+      set_domain_run(order[index], 1'b1);
+      config_release(order[index]);
+      pending_fall(order[index], PENDING_POLLS, $sformatf("%s: %s restarted", what, domain_name(order[index])));
+    end
+
+    // check the copies
+    fetch_value(DOMAIN_DSP, DSP_ADC_DELAY + profile, value);
+    if (value != profile_delay(profile))
+      error($sformatf("%s: clk_dsp adc_delay copy of profile %0d is %0d, newest %0d", what, profile, value,
+                      profile_delay(profile)));
+    fetch_value(DOMAIN_RAMP, RAMP_LENGTH_COPY + profile, value);
+    if (value != profile_length(profile))
+      error($sformatf("%s: ramp_length copy of profile %0d is %0d, newest %0d", what, profile, value,
+                      profile_length(profile)));
+    fetch_value(DOMAIN_ADC, ADC_CONFIG, value);
+    if (value != adc_config_expected())
+      error($sformatf("%s: clk_adc configuration copy %h, newest %h", what, value, adc_config_expected()));
+    progress($sformatf("%s: each bit fell after its clock restarted (%s, %s, %s), the copies hold the newest words",
+                       what, domain_name(order[0]), domain_name(order[1]), domain_name(order[2])));
+  endtask
+
+  // Write TRIM_GAIN, which only clk_dsp takes, while a stop request holds the root gate closed. A single
+  // write is loaded into the held word and its bit stays 0, so the poll ends although the gate never
+  // opens for it.
+  task automatic pending_stop_request();
+    bit [31:0] status;
+    bit [31:0] value;
+    bit [31:0] gain;
+    int polls;
+
+    pending_settle("stop request");
+    gain = shadow_trim_gain;
+    reg_write(REG_STOP_REQUEST, 32'h1);
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while (!status[4] && polls < 100);
+    if (!status[4])
+      error($sformatf("idle clk_dsp does not acknowledge its stop request (STATUS %h)", status));
+    config_block(DOMAIN_DSP);
+
+    // poll after one write
+    reg_write(REG_TRIM_GAIN, gain + 32'd101);
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+      config_compare(status, "stop request: TRIM_GAIN written once");
+    end while (status[18:16] != 3'b000 && polls < PENDING_POLLS);
+    if (status[18:16] != 3'b000)
+      error($sformatf("stop request: poll still running after %0d reads of STATUS %h, a single TRIM_GAIN write was never loaded",
+                      polls, status));
+    else
+      progress($sformatf("stop request: poll ended at read %0d after a TRIM_GAIN write with the clk_dsp root gate closed",
+                         polls));
+
+    // a second write waits for the gate
+    reg_write(REG_TRIM_GAIN, gain + 32'd202);
+    for (polls = 0; polls < PENDING_POLLS; polls++)
+      pending_expect("stop request: TRIM_GAIN written twice");
+    reg_write(REG_STOP_REQUEST, 32'h0);
+    config_release(DOMAIN_DSP);
+    pending_fall(DOMAIN_DSP, PENDING_POLLS, "stop request released");
+    fetch_value(DOMAIN_DSP, DSP_TRIM_GAIN, value);
+    if (value != shadow_trim_gain)
+      error($sformatf("clk_dsp TRIM_GAIN copy %0d after the stop request, newest %0d", value, shadow_trim_gain));
+    progress("stop request: second write held until the request was released, then taken");
+    reg_write(REG_TRIM_GAIN, gain);
+  endtask
+
+  // Write every PROFILE with clk_ramp in standby, let clk_ramp run until the bits allow clk_ring to stop,
+  // stop clk_ring and clk_ramp at once, and restart clk_ramp alone. The ramp must take the newest word
+  // from the held register without clk_ring.
+  task automatic pending_profiles_standby();
+    bit [31:0] status;
+    bit [31:0] value;
+    int polls;
+    int p;
+
+    pending_settle("profiles in standby");
+    ramp_run = 1'b0;
+    repeat (4)
+      @(posedge clk_ring);
+    config_block(DOMAIN_RAMP);
+    for (p = 0; p < 8; p++) begin
+      reg_write(REG_PROFILE + 16'(p), profile_word(600 + 17 * p, 20 + 9 * p));
+      if (p == 0 || p == 7)
+        pending_expect($sformatf("profiles in standby: PROFILE[%0d] written", p));
+    end
+    for (polls = 0; polls < 4; polls++)
+      pending_expect("profiles in standby: clk_ramp stopped");
+
+    // run clk_ramp until the bits allow clk_ring to stop
+    ramp_run = 1'b1;
+    config_release(DOMAIN_RAMP);
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while (status[18:16] != 3'b000 && polls < 4 * PENDING_POLLS);
+    ring_run = 1'b0;
+    ramp_run = 1'b0;
+    if (status[18:16] != 3'b000)
+      error($sformatf("profiles in standby: bits never allowed clk_ring to stop (STATUS %h)", status));
+    progress($sformatf("profiles in standby: clk_ring stopped after poll %0d", polls));
+    #(2000.0);
+    ramp_run = 1'b1;
+    #(2000.0);
+    ring_run = 1'b1;
+    repeat (4)
+      @(posedge clk_ring);
+
+    // check every profile
+    for (p = 0; p < 8; p++) begin
+      fetch_value(DOMAIN_RAMP, RAMP_LENGTH_COPY + p, value);
+      if (value != profile_length(p))
+        error($sformatf("profiles in standby: ramp_length copy of profile %0d is %0d, newest %0d", p, value,
+                        profile_length(p)));
+      fetch_value(DOMAIN_DSP, DSP_ADC_DELAY + p, value);
+      if (value != profile_delay(p))
+        error($sformatf("profiles in standby: adc_delay copy of profile %0d is %0d, newest %0d", p, value,
+                        profile_delay(p)));
+    end
+    progress("profiles in standby: every profile taken by clk_ramp after clk_ring stopped");
+  endtask
+
+  // Write a register, leave a gap, then read STATUS every third clk_ring cycle. A second write, if any,
+  // goes in after the first reads. Offsets count from the first write's payload.
+  bit [15:0] trace_address [2] = '{default: 0};
+  bit [31:0] trace_value [2] = '{default: 0};
+  int        trace_split = '0;
+  int        trace_release = '0;
+  bit [31:0] trace_status [TRACE_READS];
+  int        trace_offset [TRACE_READS];
+
+  task automatic trace_packet(input bit write, input bit [15:0] address, input bit [31:0] value);
+    bit [31:0] header;
+    header = {NODE, 1'b0, write, 2'b00, ring_tag, address};
+    ring_tag++;
+    ring_flit(1'b1, header, 1'b1, header | 32'h0080_0000, 32'hFFCF_FFFF, 1'b1);
+    ring_flit(1'b1, write ? value : 32'(random_step(ring_random)), 1'b1, 32'd0, 32'd0, 1'b1);
+    ring_idle();
+  endtask
+
+  task automatic do_status_trace(input int writes, input int gap);
+    bit [31:0] response;
+    bit [31:0] payload;
+    bit [31:0] expected;
+    bit refused;
+    int index;
+    int read;
+    int write;
+
+    trace_packet(1'b1, trace_address[0], trace_value[0]);
+    repeat (gap)
+      ring_idle();
+    trace_release = 0;
+    for (index = 0; index < TRACE_READS; index++) begin
+      if (writes > 1 && index == trace_split) begin
+        trace_packet(1'b1, trace_address[1], trace_value[1]);
+        trace_release = 3 + gap + 3 * index;
+      end
+      trace_packet(1'b0, REG_STATUS, 32'd0);
+      trace_offset[index] = 3 + gap + 3 * index + ((writes > 1 && index >= trace_split) ? 3 : 0);
+    end
+    ring_wait_captures(2 * (writes + TRACE_READS));
+
+    // check the answers in order
+    read = 0;
+    write = 0;
+    for (index = 0; index < TRACE_READS + writes; index++) begin
+      response = ring_captured.pop_front();
+      payload = ring_captured.pop_front();
+      if (response[22]) begin
+        write_outcome(trace_address[write], trace_value[write], refused, expected);
+        if (response[21] != refused || payload != expected)
+          error($sformatf("write %h to %h in a trace: error %b payload %h, expected %b %h", trace_value[write],
+                          trace_address[write], response[21], payload, refused, expected));
+        if (!refused)
+          shadow_store(trace_address[write], expected);
+        write++;
+      end else begin
+        if (response[21] || response[20])
+          error($sformatf("STATUS read refused in a trace (header %h)", response));
+        trace_status[read] = payload;
+        read++;
+      end
+    end
+  endtask
+
+  // Check a trace after a soft reset's release. While the ready bit reads 0 after the reset has reached
+  // the domain, the resend is owed and the bit reads 1, except at the read just after the ready bit fell,
+  // which the resend's flop follows one cycle late. Once the ready bit is back, the bit falls within the
+  // bound and stays 0. Returns the offset of the first read with the bit back at 0.
+  function automatic int check_resend_trace(int domain, bit pulse, string what);
+    bit reached;
+    bit back;
+    int fell_at;
+    int rose_at;
+    int ready_zero_reads;
+    bit [31:0] status;
+
+    reached = !pulse;
+    back = 1'b0;
+    fell_at = -1;
+    rose_at = -1;
+    ready_zero_reads = 0;
+    for (int index = 0; index < TRACE_READS; index++) begin
+      status = trace_status[index];
+      for (int other = 0; other < 3; other++)
+        if (other != domain && status[STATUS_PENDING + other])
+          error($sformatf("%s: STATUS %h at cycle %0d, %s configuration not yet sent with nothing written to it", what,
+                          status, trace_offset[index], domain_name(other)));
+      if (!reached) begin
+        if (!status[domain])
+          reached = 1'b1;
+        else if (status[STATUS_PENDING + domain])
+          error($sformatf("%s: STATUS %h at cycle %0d, bit set before the reset reached the domain", what, status,
+                          trace_offset[index]));
+        else if (trace_offset[index] > early_zero_cycles[domain])
+          early_zero_cycles[domain] = trace_offset[index];
+      end
+      if (reached && !back) begin
+        if (status[domain]) begin
+          back = 1'b1;
+          rose_at = trace_offset[index];
+        end else begin
+          ready_zero_reads++;
+          if (!status[STATUS_PENDING + domain] && !(pulse && ready_zero_reads == 1))
+            error($sformatf("%s: STATUS %h at cycle %0d, bit 0 with the domain in reset", what, status,
+                            trace_offset[index]));
+        end
+      end
+      if (back) begin
+        if (!status[domain])
+          error($sformatf("%s: STATUS %h at cycle %0d, ready bit fell again", what, status, trace_offset[index]));
+        if (fell_at < 0 && !status[STATUS_PENDING + domain])
+          fell_at = trace_offset[index];
+        else if (fell_at >= 0 && status[STATUS_PENDING + domain])
+          error($sformatf("%s: STATUS %h at cycle %0d, bit set again after it fell", what, status,
+                          trace_offset[index]));
+      end
+    end
+    if (!reached || !back || fell_at < 0) begin
+      error($sformatf("%s: over %0d cycles the reset %s, the ready bit %s and the bit %s", what,
+                      trace_offset[TRACE_READS - 1], reached ? "reached the domain" : "never showed",
+                      back ? "rose again" : "did not rise again", fell_at >= 0 ? "fell" : "never fell"));
+      return -1;
+    end
+    if (fell_at - rose_at > RESEND_FALL_CYCLES)
+      error($sformatf("%s: bit fell %0d clk_ring cycles after the ready bit rose, expected at most %0d", what,
+                      fell_at - rose_at, RESEND_FALL_CYCLES));
+    if (fell_at - rose_at > resend_fall_worst[domain])
+      resend_fall_worst[domain] = fell_at - rose_at;
+    return fell_at;
+  endfunction
+
+  task automatic status_trace(input bit [15:0] address, input bit [31:0] value, input bit two,
+                              input bit [31:0] second, input int gap);
+    trace_address = '{address, address};
+    trace_value = '{value, second};
+    trace_split = PULSE_READS;
+    op_count = two ? 2 : 1;
+    op_address = gap;
+    bus_call(OP_STATUS_TRACE);
+  endtask
+
+  // fetch the copy of the domain's field that the checks change
+  task automatic check_changed_copy(input int domain, input string what);
+    bit [31:0] value;
+    bit [31:0] expected;
+    int address;
+    address = (domain == DOMAIN_DSP) ? DSP_TRIM_GAIN : (domain == DOMAIN_ADC) ? ADC_CONFIG : RAMP_ENABLE_COPY;
+    expected = (domain == DOMAIN_DSP) ? shadow_trim_gain : (domain == DOMAIN_ADC) ? adc_config_expected()
+                                                                                  : shadow_control & 32'h4;
+    fetch_value(domain, address, value);
+    if (value != expected)
+      error($sformatf("%s: %s copy %h, newest %h", what, domain_name(domain), value, expected));
+  endtask
+
+  // change only the domain's own field
+  task automatic change_domain_field(input int domain, input int step);
+    bit [31:0] control;
+    control = shadow_control;
+    case (domain)
+      DOMAIN_DSP: reg_write(REG_TRIM_GAIN, shadow_trim_gain + 32'(7 * step + 3));
+      DOMAIN_ADC: reg_write(REG_CONTROL, {control[31:8], 4'(control[7:4] + 1), control[3:0]});
+      default:    reg_write(REG_CONTROL, {control[31:3], ~control[2], control[1:0]});
+    endcase
+  endtask
+
+  // Hold each domain in soft reset, poll and write meanwhile, then release it with STATUS read at every
+  // third clk_ring cycle, from a different first cycle in each of three rounds. Then pulse the reset
+  // with two writes back to back and trace it the same way.
+  task automatic pending_soft_resets();
+    int domain;
+    int round;
+    int fell_at;
+    bit [31:0] control;
+
+    pending_settle("soft resets");
+    for (domain = 0; domain < 3; domain++) begin
+      for (round = 0; round < 3; round++) begin
+        soft_reset_assert(domain);
+        wait_ready(domain, 1'b0, 5.0);
+        config_reset_reached(domain);
+        pending_expect($sformatf("%s held in reset", domain_name(domain)));
+        change_domain_field(domain, round);
+        pending_expect($sformatf("%s held in reset, its field written", domain_name(domain)));
+        control = shadow_control;
+        reg_write(REG_CONTROL, {control[31:13], 5'd0, control[7:0] ^ 8'hFC});
+            pending_expect($sformatf("%s held in reset, refused CONTROL write", domain_name(domain)));
+        reg_write(REG_CONTROL, shadow_control);
+        pending_expect($sformatf("%s held in reset, CONTROL written with its own value", domain_name(domain)));
+        status_trace(REG_SOFT_RESET, shadow_soft_reset & ~(32'd1 << domain), 1'b0, 32'd0, round);
+        fell_at = check_resend_trace(domain, 1'b0, $sformatf("%s reset released (round %0d)", domain_name(domain),
+                                                               round));
+        config_settle(domain);
+        check_changed_copy(domain, $sformatf("%s reset released", domain_name(domain)));
+      end
+      progress($sformatf("soft resets: %s bit 1 in reset and until the ready bit rose, 0 at most %0d cycles later, reads at every clk_ring cycle after the release",
+                         domain_name(domain), resend_fall_worst[domain]));
+
+      // pulse the reset
+      for (round = 0; round < 3; round++) begin
+        change_domain_field(domain, round + 3);
+        pending_fall(domain, PENDING_POLLS, $sformatf("%s field written before a pulse", domain_name(domain)));
+        repeat (16)
+          @(posedge clk_ring);
+        status_trace(REG_SOFT_RESET, shadow_soft_reset | (32'd1 << domain), 1'b1, shadow_soft_reset, round);
+        fell_at = check_resend_trace(domain, 1'b1, $sformatf("%s reset pulse (round %0d)", domain_name(domain),
+                                                              round));
+        config_settle(domain);
+        check_changed_copy(domain, $sformatf("%s reset pulse", domain_name(domain)));
+      end
+      progress($sformatf("soft resets: %s bit read 0 up to %0d clk_ring cycles after the write that set SOFT_RESET, before the reset reached the domain",
+                         domain_name(domain), early_zero_cycles[domain]));
+    end
+  endtask
diff --git a/tb/guapore_qec_tb_ring.svh b/tb/guapore_qec_tb_ring.svh
index 555765f..fb4de1e 100644
--- a/tb/guapore_qec_tb_ring.svh
+++ b/tb/guapore_qec_tb_ring.svh
@@ -11,7 +11,7 @@
   localparam bit [15:0] REG_FETCH_DATA = 16'h007;
   localparam bit [15:0] REG_FETCH_TIMEOUT = 16'h008;
   localparam bit [15:0] REG_PROFILE = 16'h010;
-  localparam bit [31:0] ID_VALUE = 32'h51EC_0100;
+  localparam bit [31:0] ID_VALUE = 32'h51EC_0103;
   localparam bit [31:0] CONTROL_RESET = 32'h0001_018A;
   localparam bit [31:0] PROFILE_RESET = 32'h0320_0064;
 
@@ -63,6 +63,7 @@
     shadow_fetch_timeout = 32'd1000;
     foreach (shadow_profile[p])
       shadow_profile[p] = PROFILE_RESET;
+    config_forget();
   endtask
 
   function automatic int profile_delay(int p);
@@ -219,6 +220,7 @@
           shadow_profile[address - REG_PROFILE] = value;
       end
     endcase
+    config_written();
   endfunction
 
   // write a register other than FETCH_ADDRESS and check the response
diff --git a/tb/guapore_qec_tb_runs.svh b/tb/guapore_qec_tb_runs.svh
index 6b87bef..0fa26f5 100644
--- a/tb/guapore_qec_tb_runs.svh
+++ b/tb/guapore_qec_tb_runs.svh
@@ -786,6 +786,11 @@
       error($sformatf("write to FETCH_DATA: data %h error %b", value, refused));
     progress("ring: writes, refusals, unmapped and read-only addresses checked");
 
+    // check the configuration bits in STATUS
+    pending_stop_request();
+    pending_stop_check('{DOMAIN_ADC, DOMAIN_DSP, DOMAIN_RAMP}, 5, "ring");
+    pending_profiles_standby();
+
     ring_framing();
 
     // write back to back while clk_dsp stops
@@ -1174,6 +1179,7 @@
     wait_chirp_done(id);
     wait_binned(1, 30.0, counts_after);
     expect_counters("clk_dsp reset with clk_adc stopped", counts_before, counts_after, 1, 0, 0, SAMPLES);
+    pending_soft_resets();
   endtask
 
   // Strobe each chirp of a train while the chirp before it still runs, alternating two profiles. The
@@ -1415,6 +1421,36 @@
     strobes_in_running_chirps(0, sets[0], 7, sets[1]);
   endtask
 
+  // Fit one round with the loopback tone on bin 2. Its tone and image bins are even, and only even bins
+  // take the sums of the FFT's first stage, which a tone on bin 1 never reads.
+  task automatic even_bin_round();
+    int profile;
+    int chirp;
+    int id;
+    int set;
+    real distance;
+
+    check_chirps_now();
+    watchdog_us = 400.0;
+    test_start = $realtime;
+    start_up();
+    model_tone_bin = 2;
+    profile = 3;
+    model_set(0, 0.035, -0.01, 0.005, 0.012, 9.0);
+    reg_write(REG_PROFILE + 16'(profile), profile_word(740, 100));
+    reg_write(REG_CONTROL, control_word(1'b1, 1'b1, 8, 0));
+    wait_config();
+    for (chirp = 0; chirp < 8; chirp++)
+      id = loopback_chirp(profile, 0, EXPECT_NEUTRAL);
+    wait_chirps_done();
+    wait_commit(profile, 1, 60.0, set);
+    distance = set_distance(set, 0, 100, 740, 1146);
+    if (distance > 3.0)
+      error($sformatf("fit of a round with the tone on bin 2 is %0.2f codes from the measured error", distance));
+    progress($sformatf("review: fit with the tone on bin 2 within %0.2f codes of the error", distance));
+    model_tone_bin = 1;
+  endtask
+
   // test rounds from zero, pairing and a stopped gap
   task automatic run_review();
     int loopback_profile;
@@ -1496,4 +1532,5 @@
     expect_counters("clk_adc stopped through the gap", counts_before, counts_after, 1, 0, 0, -1);
     measure_off_sweep(loopback_profile, 1);
     measure_toggle_case();
+    even_bin_round();
   endtask
diff --git a/tb/guapore_qec_tb_stops.svh b/tb/guapore_qec_tb_stops.svh
index 4e236bb..43e284e 100644
--- a/tb/guapore_qec_tb_stops.svh
+++ b/tb/guapore_qec_tb_stops.svh
@@ -21,6 +21,7 @@
 
   // stop a clock at random
   int stops_done [4] = '{default: 0};
+  bit stopper_hold = '0;
   realtime stops_end = 0.0;
   int dsp_stops_in_samples = '0;
   real dsp_longest_in_samples = 0.0;
@@ -40,6 +41,8 @@
       gap_ns = (80.0 + 480.0 * random_real(state)) * dsp_period_ns;
       stop_ns = 20.0 + (max_stop_ns - 20.0) * random_real(state);
       #(gap_ns);
+      while (stopper_hold)
+        #(50.0);
       if (domain == DOMAIN_RAMP)
         while (ramp_stop_hold)
           #(50.0);
@@ -185,6 +188,20 @@
                       domain, value, expected));
   endtask
 
+  // Hold the random stops, wait for every clock to run, and check the bits at stops of the bench's own.
+  // Profile 5 is not used by the run. Each epoch restarts the clocks in another order.
+  task automatic stoprestart_pending(input int epoch);
+    int orders [6][3];
+    orders = '{'{DOMAIN_DSP, DOMAIN_ADC, DOMAIN_RAMP}, '{DOMAIN_RAMP, DOMAIN_DSP, DOMAIN_ADC},
+               '{DOMAIN_ADC, DOMAIN_RAMP, DOMAIN_DSP}, '{DOMAIN_DSP, DOMAIN_RAMP, DOMAIN_ADC},
+               '{DOMAIN_RAMP, DOMAIN_ADC, DOMAIN_DSP}, '{DOMAIN_ADC, DOMAIN_DSP, DOMAIN_RAMP}};
+    stopper_hold = 1'b1;
+    #(1.0);
+    wait (dsp_run && adc_run && ramp_run && ring_run && !ramp_stop_hold);
+    pending_stop_check(orders[epoch % 6], 5, $sformatf("stoprestart epoch %0d", epoch));
+    stopper_hold = 1'b0;
+  endtask
+
   task automatic run_stoprestart();
     int profile;
     int epoch;
@@ -260,12 +277,15 @@
           if (domain == DOMAIN_RAMP)
             chirp_cut_edge[id] = int'(ramp_edges);
           wait_ready(domain, 1'b0, 10.0);
+          config_reset_reached(domain);
+          pending_expect($sformatf("stoprestart epoch %0d, %s in reset", epoch, domain_name(domain)));
           early_release = random_range(main_random, 0, 1) == 1;
           if (domain == DOMAIN_ADC && !early_release) begin
             wait_chirp_done(id);
             #(300.0);
           end
           soft_reset_release(domain);
+          config_release(domain);
           wait_ready(domain, 1'b1, 10.0);
           check_config_after_reset(domain);
         end
@@ -296,6 +316,10 @@
         commit_in_held_window(profile, chirp_count - 1);
       end
 
+      // compare the configuration bits with the reference at a stop of every clock
+      wait_chirps_done();
+      stoprestart_pending(epoch);
+
       // Count the untouched chirps. The next epoch's chirp starts meanwhile, with its samples held back.
       wait_chirps_done();
       if (epoch < 6) begin
diff --git a/tb/unit/xfer_tb.sv b/tb/unit/xfer_tb.sv
index 8212cc7..c2687bc 100644
--- a/tb/unit/xfer_tb.sv
+++ b/tb/unit/xfer_tb.sv
@@ -105,6 +105,7 @@ module xfer_tb;
   logic [WIDTH-1:0] src_value;
   logic [WIDTH-1:0] dst_value;
   logic             src_busy;
+  logic             src_pending;
   logic             dst_update;
   int unsigned      change_percent = 20;
   bit               frozen = 1'b0;
@@ -122,6 +123,7 @@ module xfer_tb;
     .src_por_n    (src_por_n),
     .src_value    (src_value),
     .src_busy     (src_busy),
+    .src_pending  (src_pending),
     .dst_clk_free (free_clk),
     .dst_clk      (dst_clk),
     .dst_rst_n    (dst_rst_n),
@@ -141,6 +143,7 @@ module xfer_tb;
     .src_por_n    (src_por_n),
     .src_value    (src_value),
     .src_busy     (kept_busy),
+    .src_pending  (),
     .dst_clk_free (free_clk),
     .dst_clk      (free_clk),
     .dst_rst_n    (dst_rst_n),
@@ -223,6 +226,12 @@ module xfer_tb;
     kept_held_change = $realtime;
   end
 
+  // a value not yet sent keeps the crossing busy
+  always @(posedge src_clk) begin
+    if (src_rst_n && src_pending && !src_busy)
+      fail("src_pending without src_busy");
+  end
+
   // dst_update follows every capture by one destination cycle
   logic capture_seen_q = 1'b0;
 
@@ -357,6 +366,8 @@ module xfer_tb;
     end
     if (quiet < 40)
       fail($sformatf("episode %0d: the crossing did not settle", index));
+    else if (src_pending)
+      fail($sformatf("episode %0d: src_pending after the crossing settled", index));
     else if (dst_value !== src_value)
       fail($sformatf("episode %0d: destination holds %h, source %h", index, dst_value, src_value));
     else if (kept_value !== src_value)
@@ -406,6 +417,59 @@ module xfer_tb;
       fail($sformatf("copy arrived %0.2f slower-clock cycles after the destination reset", cycles));
   endtask
 
+  // Change the source several times with the destination stopped. The first change is loaded into the
+  // held word at once, and src_pending then shows whether a newer value waits behind it. Once it has
+  // fallen, stop the source clock: the destination must still take the newest value.
+  int unsigned pending_trials = 0;
+  int unsigned pending_raised = 0;
+
+  task automatic pending_trial();
+    logic [WIDTH-1:0] first;
+    int               changes;
+    int               edges;
+    src_half    = pick_half();
+    free_half   = pick_half();
+    gate_always = $urandom_range(1);
+    settle_and_check(-1);
+    frozen = 1'b1;
+    free_stop = 1'b1;
+    #(4.0 * (src_half + free_half));
+
+    // change the source with the destination stopped
+    change_percent = 100;
+    changes = $urandom_range(8, 1);
+    frozen = 1'b0;
+    @(posedge src_clk);
+    #0.1 first = src_value;
+    repeat (changes - 1)
+      @(posedge src_clk);
+    #0.1 frozen = 1'b1;
+    repeat (3)
+      @(posedge src_clk);
+    #0.1;
+    pending_trials++;
+    if (src_pending)
+      pending_raised++;
+    if (src_pending != (src_value != first))
+      fail($sformatf("src_pending %b after %0d changes with the destination stopped, newest %h, first %h", src_pending,
+                     changes, src_value, first));
+
+    // run the destination until the newest value is sent, then stop the source
+    free_stop = 1'b0;
+    edges = 0;
+    while (src_pending && edges < 100) begin
+      @(posedge src_clk);
+      #0.1 edges++;
+    end
+    if (src_pending)
+      fail("src_pending still high 100 source cycles after the destination restarted");
+    src_stop = 1'b1;
+    #(80.0 * free_half + 4.0 * src_half);
+    if (dst_value !== src_value)
+      fail($sformatf("source stopped with src_pending low: destination holds %h, newest %h", dst_value, src_value));
+    src_stop = 1'b0;
+  endtask
+
   initial begin
     int unsigned errors_before;
     void'($value$plusargs("episodes=%d", episodes));
@@ -454,6 +518,17 @@ module xfer_tb;
     else
       episodes_failed++;
 
+    // src_pending with the source clock stopped
+    errors_before = errors;
+    for (int trial = 0; trial < 300; trial++)
+      pending_trial();
+    $display("xfer_tb: src_pending raised in %0d of %0d trials, the newest value taken with the source stopped in each",
+             pending_raised, pending_trials);
+    if (errors == errors_before)
+      episodes_passed++;
+    else
+      episodes_failed++;
+
     $display("xfer_tb: kept copy captured %0d words, %0d of them in a destination soft reset", kept_captures,
              kept_captures_in_reset);
     if (episodes >= 50 && kept_captures_in_reset == 0)
