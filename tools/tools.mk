# Tool commands of the flow

SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -h "FLOW-040"
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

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
