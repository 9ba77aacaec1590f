# Guapore-QEC sign-off configuration

include = "signoff/guapore_qec.limits.toml"
design = "design.json"

# The layout flow's build folder; 'make -f Makefile.flow signoff' passes its own
[vars]
build = "build/guapore_qec"
# clk_dsp period of the grade that is timed, in ns; clk_adc runs at four times it.
# 10.0 is the 25 MSPS grade, which the release is signed off at; -D dsp_period=12.5 times the
# 20 MSPS grade on the same layout.
dsp_period = "10.0"
# the bench run whose activity gives the power: the 25 MSPS workload at that grade, and
# -D power_workload=test=workload with the 20 MSPS grade
power_workload = "test=workload+delays,rate=25"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_DSP_PERIOD = "$dsp_period" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM macros: kit views, with the project's simulation models, which count their accesses in a
# package listed once, ahead of the first model. The layout was made with a
# run-time copy of each LEF that gives every input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/qec_macro_monitor.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "$power_workload"

# scan ports: shift-mode budgets, and the scan outputs' delay in func
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# Port 1 of the estimator SRAMs is unused and its address pins are tied low. They face the north
# edge of the core, where no row can hold a tie cell, so their tie nets run round the macro and
# the timer gives them slow edges; a constant pin has no edge, and the SDC's limit holds there.
[[timing.macro_pin]]
name = ["u_sum_gain.u_sram/addr1", "u_sum_phase.u_sram/addr1"]
reason = "tied low on an unused port whose pins face the core's north edge, out of reach of any row"

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_fetch[*].u_xfer_request.acknowledge_q", "g_fetch[*].u_xfer_request.ready_q", "g_fetch[*].u_xfer_request.request_q", "g_fetch[*].u_xfer_response.acknowledge_q", "g_fetch[*].u_xfer_response.ready_q", "g_fetch[*].u_xfer_response.request_q", "u_xfer_adc_config.acknowledge_q", "u_xfer_adc_config.ready_q", "u_xfer_adc_config.request_q", "u_xfer_commit.acknowledge_q", "u_xfer_commit.ready_q", "u_xfer_commit.request_q", "u_xfer_dsp_config.acknowledge_q", "u_xfer_dsp_config.ready_q", "u_xfer_dsp_config.request_q", "u_xfer_ramp_config.acknowledge_q", "u_xfer_ramp_config.ready_q", "u_xfer_ramp_config.request_q"]
reason = "request, acknowledge and ready levels of the held-value crossings; each enters a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_mailbox.latest_q", "u_event_mailbox.index_q", "u_event_mailbox.reading_q"]
reason = "the newest-word crossing's control levels: the pair of the newest word and each pair's newest slot in Gray code from clk_ramp, and the pair that clk_dsp reads back to clk_ramp; each bit enters a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.read_gray_q", "u_framer.discard_done_q", "u_ingress.write_gray_q", "u_ingress.discard_request_q"]
reason = "Gray FIFO pointers, one bit changing per step and cleared only by rst_n, and the FIFO's discard request and its answer, levels held until answered; each enters a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.soft_reset_q", "u_ring.u_registers.stop_request_q", "u_dsp_wake.stopped_q", "u_ingress.stop_ack_q", "u_ramp.stop_ack_q", "u_clock_reset.u_adc_reset.u_domain_sync.stage1_q", "u_clock_reset.u_dsp_reset.u_domain_sync.stage1_q", "u_clock_reset.u_ramp_reset.u_domain_sync.stage1_q"]
reason = "soft-reset and stop-request levels from the ring registers, stop acknowledges and domain reset status back to them; static levels through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_xfer_adc_config.held_q", "u_xfer_commit.held_q", "u_xfer_dsp_config.held_q", "u_xfer_ramp_config.held_q", "g_fetch[*].u_xfer_request.held_q", "g_fetch[*].u_xfer_response.held_q"]
reason = "held words, loaded only when a handshake starts and captured only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_event_mailbox.g_slot[*].held_q"]
reason = "slots of the newest-word crossing, read through a select taken from the synchronized slot number of the pair that clk_dsp has named, which the source no longer writes by the time the copy is taken"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.fifo_words"]
reason = "FIFO words, read only below the synchronized write pointer's code, which moves after the word is written; the slot at the write pointer, rewritten at every clk_adc edge while the FIFO is not full, is never read before the pointer has moved past it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the power-on and safety reset, asserted asynchronously and released through each domain's synchronizer"

# clock-stop and reset defects, each planted in the RTL and caught by one run of the bench
[[fault]]
patch = "tests/faults/xfer_capture_unqualified.patch"
fails = "bench:run/test=stoprestart+stopfirst"

[[fault]]
patch = "tests/faults/fifo_read_pointer_binary.patch"
fails = "bench:run/test=stoprestart+stopfirst"

[[fault]]
patch = "tests/faults/ring_reset_sync_bypassed.patch"
fails = "bench:run/test=resets+cutnext"

[[fault]]
patch = "tests/faults/ramp_commit_window_removed.patch"
fails = "bench:run/test=stoprestart+stopfirst"

# STATUS[18:16] taken from each crossing's busy state
[[fault]]
patch = "tests/faults/xfer_pending_from_busy.patch"
fails = "bench:run/test=ring+review+rampstop+dspreset+dspstop+startbehind"
