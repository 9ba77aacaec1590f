# Guapore-QEC scan shift mode

set mode scan_shift

# clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name clk_ramp -period 40.0 [get_ports clk_ramp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ramp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Shift holds the root gate open, takes resets straight from rst_n and selects the scan input
# of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# In scan mode rst_n reaches every flop's reset through the bypass multiplexers, with no
# synchronizer, so a change during shift would race the shift clocks. The tester holds rst_n high
# from before the first shift edge to after the last one, because a reset would also clear the
# chains, and shift is timed with it held there.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] register_clocks.sdc]

# scan ports
# Every chain stays in one clock domain, so its ports are timed on the clock of the flops that
# they reach.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [scan_port_clock $port]
  if {![llength $clock]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$clock -max 10.0 $port
    set_input_delay {*}$clock -min 2.0 $port
  } else {
    set_output_delay {*}$clock -max 8.0 $port
    set_output_delay {*}$clock -min 0.0 $port
  }
}

source [file join [file dirname [info script]] crossings.sdc]
