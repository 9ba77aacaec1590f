# Guapore-QEC sign-off configuration

include = "signoff/guapore_qec.limits.toml"
design = "design.json"

# The layout flow's build folder; 'make -f Makefile.flow signoff' passes its own
[vars]
build = "build/guapore_qec"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM macros: kit views, with the project's simulation models. The layout was made with a
# run-time copy of each LEF that gives every input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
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
workload = "test=workload"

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
