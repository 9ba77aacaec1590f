# Extracted parasitics

# Extract the routed wires with the kit's maximum rules for the slow corner and its minimum rules
# for the fast one, as sign-off does, and give every scene those of its corner
proc read_parasitics {stage} {
  global build scene_corners
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $build/${stage}_$corner.spef
  }
  foreach {scene corner} $scene_corners {
    read_spef -corner $scene $build/${stage}_$corner.spef
  }
}
