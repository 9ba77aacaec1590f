# views_bad constraints of the timing model
# Bad hand-off views case: the port delays and loads that its port timing counts from.

# clocks
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name clk_ramp -period 20.0 [get_ports clk_ramp]

# electrical
set_load 0.010 [get_ports {ring_out_valid trim0[0] trim0[1]}]

# register ring
set_input_delay 20.000000 -clock clk_ring -max [get_ports {ring_in_data[0] ring_in_data[1]}]
set_input_delay 0.000000 -clock clk_ring -min [get_ports {ring_in_data[0] ring_in_data[1]}]
set_output_delay 20.000000 -clock clk_ring -max [get_ports ring_out_valid]
set_output_delay 0.000000 -clock clk_ring -min [get_ports ring_out_valid]

# trim codes and ramp strobes
set_output_delay 8.000000 -clock clk_ramp -max [get_ports {trim0[0] trim0[1]}]
set_output_delay 0.000000 -clock clk_ramp -min [get_ports {trim0[0] trim0[1]}]
