# Guapore-QEC layout settings

# floorplan
set core_utilization 0.45
set aspect_ratio 1.6
# core width and height fixed at RTL freeze, from the synthesized area then (plan, RTL freeze)
set frozen_core_size {2184.08 1365.44}
# the share of the frozen core's free rows that the netlist synthesized at 10 ns takes, scan flops,
# spare cells and their tie cells counted (458,125 and 4,046 of 940,437 um2)
set netlist_utilization 0.491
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
# A run may draw another placement or pack it tighter, to check that a result holds on more than one
set placement_density [expr {[info exists ::env(PLACEMENT_DENSITY)] ? $::env(PLACEMENT_DENSITY) : 0.60}]
# The tie cell and and2_0 break npc.2 against several neighbours when they abut
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set placement_seed [expr {[info exists ::env(PLACEMENT_SEED)] ? $::env(PLACEMENT_SEED) : 1}]
set sram_driver_inverter sky130_fd_sc_hd__clkinv_16
set sram_driver_reach 30.0
set capture_register_limit 50.0
set tie_separation 1.0

# clock gates
# Every gate is a wrapper instance of this cell. The root gate of clk_dsp stands at its port, and
# the others search this many microns up and down for a free site at their sinks.
set clock_gate_cells *__sdlclkp_*
set root_clock_gate u_clock_reset.u_dsp_gate.u_icg
set clock_gate_reach 40.0

# scan
set scan_chain_limit 1500
set scan_enable_port scan_en
set scan_row_height 20.0

# clock trees
# The tree builder holds all skew, its reserve for routing included, to this bound, well inside the
# budgets below, so that timing repair keeps the tree.
set clock_max_skew 0.3
# The DSP clock runs on a planned trunk of strong inverters from its root gate to the middle of the
# die. Below it the tree builder takes the one of these cell lists that ends earliest.
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set always_on_root_cell sky130_fd_sc_hd__clkbuf_16
# A bank gate drives its registers without a tree of its own up to this count and distance in
# microns. A gate with 22 registers close by gave 0.43 ns of slew at the slow corner.
set clock_gate_direct_sinks 12
set clock_gate_direct_reach 50.0
set clock_tree_choices {
  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
}
set port_buffer sky130_fd_sc_hd__buf_4
set scan_tree_slew_margin 30
set eco_slew_margin 10

# clock budgets at the slow corner, in ns
set clock_skew_limits {clk_dsp 0.6 clk_adc 0.8 clk_ramp 0.8 clk_ring 0.8}
# clk_dsp is held 0.4 ns inside its 3.5 ns budget, for what a placement change can add to its tree
set clock_insertion_limits {clk_dsp 3.1 clk_adc 4.0 clk_ramp 4.0 clk_ring 4.0}

# timing repair
# Global routes read about 0.1 ns more setup slack than the extracted wires, so the repair on
# them aims further.
set setup_margin 0.1
set route_setup_margin 0.25
set hold_margin 0.15

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# regional reset registers
# A register and its bypass multiplexer search this many microns up and down for a free site
set reset_register_reach 40.0

# spare cells
# A group is these cells and a tie cell that holds their inputs. One group stands in every tile
# of the grid that holds rows, and a second one where the cells of the listed modules in a tile
# pass the given area in um2. Each part of a group searches this many microns up and down for
# free sites.
set spare_cells {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dfrtp_1}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_pitch 200.0
set spare_dense_modules {u_fft u_fit u_estimator u_framer}
set spare_dense_area 3000.0
set spare_reach 60.0
# The floorplan check holds the spare cells to this count, about 1% of the netlist's 36,609 cells,
# and every point of the rows to this distance in microns from the centre of a group
set spare_count_window {330 440}
set spare_spread 150.0
