# Port drivers, loads and budgets

# electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get a derate of 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# ADC bus
# In functional mode the bus is source-synchronous with clk_adc, so its window counts from the
# clock pin. In shift the tester holds it and it counts from the registers like every other port;
# the scan flops check their data pins in shift too, so the shift budget is the tester's 10 ns.
set adc_clock [expr {$mode eq "func" ? [list -clock clk_adc] : [at_mean_arrival clk_adc]}]
set adc_late [expr {$mode eq "func" ? 20.0 : 10.0}]
set_input_delay {*}$adc_clock -max $adc_late [get_ports {adc_i* adc_q* adc_valid}]
set_input_delay {*}$adc_clock -min 2.0 [get_ports {adc_i* adc_q* adc_valid}]

# trim codes and ramp strobes
set ramp_clock [at_mean_arrival clk_ramp]
set_output_delay {*}$ramp_clock -max 8.0 [get_ports {trim0* trim1* trim2* trim3*}]
set_output_delay {*}$ramp_clock -min 0.0 [get_ports {trim0* trim1* trim2* trim3*}]
set_input_delay {*}$ramp_clock -max 10.0 [get_ports {ramp_profile_strobe ramp_profile* ramp_chirp_start}]
set_input_delay {*}$ramp_clock -min 0.0 [get_ports {ramp_profile_strobe ramp_profile* ramp_chirp_start}]

# register ring
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data*}]
