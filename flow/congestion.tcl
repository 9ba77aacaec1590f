# Guapore-QEC routing estimate of the placed design

source flow/settings.tcl
source flow/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment

# Route globally, and report the edges over their capacity, which the channels must carry
global_route -allow_congestion -congestion_report_file $build/congestion.rpt
