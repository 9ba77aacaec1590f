# Block timing model of one corner

# Each corner has a session of its own. With several corners loaded, the model of the fast one
# takes the slow corner's clock-to-output.
read_liberty $::env(VIEW_LIBERTY)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

# constraints
# The corner's stand-alone functional constraints, without set_driving_cell, whose cell would be
# counted into every arc, and without clock uncertainty, which the chip sets for its own clocks.
read_sdc $::env(VIEW_SDC)

# model
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(TOP) $::env(VIEW_OUTPUT)
puts "timing_model: [file tail $::env(VIEW_SPEF)] and [file tail $::env(VIEW_SDC)], written to $::env(VIEW_OUTPUT)"
