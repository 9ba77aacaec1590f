# Block timing model of one corner

# Each corner has a session of its own. With several corners loaded, the model of the fast one
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
read_liberty $::env(VIEW_LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb

# constraints
# The copy of the functional constraints has no set_driving_cell, whose cell would resolve to the
# first library read and be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# parasitics
# The final stage extracts the slow and fast corners only. A corner given extraction rules, the
# typical one, is extracted here.
set spef $build/final_$corner.spef
if {$::env(VIEW_RULES) ne ""} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(VIEW_RULES).calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
read_spef $spef

# model
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(TOP) $::env(VIEW_OUTPUT)
puts "timing_model: $corner from [file tail $spef] written to $::env(VIEW_OUTPUT)"
