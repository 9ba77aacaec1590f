# Guapore-QEC synthesis

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries
# The slow corner comes first and sets the units; the SRAM views follow.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# cells
# Flops with an enable, and scan flops, are left out: the layout swaps every flop for its scan twin.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# registers
# Registers keep their names and polarity so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $build/synth_stages

# results
report_results > $build/synth_results.txt
report_cell_usage -flat > $build/synth_cells.txt
report_estimate > $build/synth_estimate.txt
write_netlist $build/synth.v
