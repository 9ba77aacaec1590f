# Guapore-QEC functional mode

set mode func

# clocks
# CLK_DSP_PERIOD in the environment sets the clk_dsp period in ns: 10.0 (25 MSPS) unless given,
# 12.5 for 20 MSPS. clk_adc always runs at a quarter of the clk_dsp rate. The sign-off
# configuration and the flow both set it.
set dsp_period 10.0
if {[info exists ::env(CLK_DSP_PERIOD)] && $::env(CLK_DSP_PERIOD) ne ""} {
  set dsp_period $::env(CLK_DSP_PERIOD)
}
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_adc -period [expr {4 * $dsp_period}] [get_ports clk_adc]
create_clock -name clk_ramp -period 20.0 [get_ports clk_ramp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ramp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Scan is off in functional mode: the root gate follows its enable, resets come from the
# synchronizers and every flop takes its functional input, so the scan inputs are idle too.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] register_clocks.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan outputs
# In functional mode the scan outputs only repeat the last flop of each chain and nothing reads
# them, so they get nearly the whole cycle.
foreach port [get_ports {scan_out[*]}] {
  set clock [scan_port_clock $port]
  if {[llength $clock]} {
    set_output_delay {*}$clock -max 1.0 $port
    set_output_delay {*}$clock -min 0.0 $port
  }
}
