# views_bad constraints, func mode at ss_100C_1v60
# Bad hand-off views case: it sources a file, uses a variable, counts a delay from a reference
# pin, gives an exception no reason and another a reason of its own.

# clocks
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name clk_ramp -period 20.0 [get_ports clk_ramp]

source views_bad_helpers.tcl
set_input_delay $ring_late -clock clk_ring -max [get_ports {ring_in_data[0] ring_in_data[1]}]
set_input_delay 0.0 -clock clk_ring -min -reference_pin [get_pins {u_buf[0]/A}] [get_ports {ring_in_data[0] ring_in_data[1]}]

set_false_path -hold -from [get_ports scan_en]

# The ring is quiet in scan, so nothing is timed from it.
set_false_path -from [get_ports {ring_in_data[0]}]
