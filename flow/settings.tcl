# Guapore-QEC layout settings

# floorplan
set core_utilization 0.45
set aspect_ratio 1.6
set core_margin 5.0
set macro_halo 10.0
set south_strip 70.0
set site_name unithd

# macros
# Each frame buffer stands above its receiver's pins, with its write port (port 0) turned to the
# channel that it shares with its mirrored neighbour.
set frame_buffers {u_fb0 u_fb1 u_fb2 u_fb3}
set frame_buffer_write_side {E W E W}
set estimators {u_sum_phase u_sum_gain}
set table_memory u_table
set table_read_side W
set table_north_gap 30.0

# pins
set horizontal_pin_layer met3
set vertical_pin_layer met2
set pin_depth 1.0
set south_pin_pitch 6.44
set north_pin_pitch 3.68
set side_pin_pitch 5.44
set receiver_pins {adc_i adc_q trim}
set centre_pins {clk_adc adc_valid}
set west_pins {clk_dsp clk_ramp ramp_profile_strobe ramp_profile ramp_chirp_start}
set north_pins {clk_ring rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}
set east_pins {scan_mode scan_en scan_in scan_out}

# power grid
set supply_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met5_strap_width 1.6
set met5_strap_pitch 54.4
set met5_strap_spacing 1.7
set met5_strap_clearance 5.0

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set routing_layer_adjustment 0.2

# placement
set placement_density 0.60
set placement_seed 1
set sram_driver_buffer sky130_fd_sc_hd__bufbuf_16
set sram_driver_reach 30.0

# scan
set scan_chain_limit 1500
set scan_enable_port scan_en
set scan_row_height 20.0
