# Tool commands of the flow

SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -h "FLOW-040"
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# OpenROAD's own timer and extractor, the ones that sign-off runs, for reading views back
TIMER = openroad -exit -no_init -no_splash -threads $(THREADS)

# OpenSTA alone, which reads a netlist without any layout, as the chip reads the hand-off views
NETLIST_TIMER = sta -exit -no_init -no_splash -threads $(THREADS)

# The timer only warns when a constraint names an object that does not exist, or loses one that
# the netlist no longer has, so the layout logs are searched for those warnings.
LAYOUT_LOG_CHECK = ! grep -E "\[WARNING STA-[0-9]+\].*(not found|is dropped)"

# equivalence of the placed netlist and the RTL, with the scan enable held low
EQUIVALENCE = python3 tools/equivalence.py
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_CELL

.PHONY: equivalence
equivalence: $(BUILD_DIR)/placed.def
	$(EQUIVALENCE) $(BUILD_DIR)/placed.v

# simulator
# $(call simulate,TOP,FILES,INCLUDE_DIRS,WORK_DIR) compiles and runs at once, in four states from X.
SIM_THREADS ?= 4
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1 \
  --cache $(4)/cache --top $(1) $(addprefix -I ,$(3)) $(2)

# The kit's cell models are read as libraries, without their specify blocks. Their flops get a
# clock-to-output delay of one time unit, so that a gated or buffered clock can't race the data
# between flops in a zero-delay netlist.
SIM_CELLS = -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(addprefix -v ,$(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v)
