# Guapore-QEC routing

source flow/settings.tcl
source flow/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
source flow/parasitics.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Keep the padded cells one site clear of their neighbours
set_placement_padding -masters $padded_cells -left 1 -right 1

# global route
# Signals stay on met1 to met4, under the met5 straps. The route stops on overflow past the
# layers' real capacity; what exceeds only the adjusted capacity is reported.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# The SRAMs' views give their inputs a gate area, so that nets into them are repaired too.
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set handle [open $build/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
check_antennas -report_file $build/route_antennas.rpt

source flow/spare_check.tcl
puts [check_spares route]

# Write the routed design before extraction, which drops the router's patches. A route with
# violations is kept for a look, under another name, so that make does not take it.
write_db $build/route.odb
if {$violations} {
  write_def $build/route_unclean.def
  error "route: $violations violations are left after detailed routing, see $build/route_drc.rpt"
}
write_def $build/route.def

# timing on extracted wires
read_parasitics route
report_stage route
