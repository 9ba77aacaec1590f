# Guapore-QEC repair on the routed design

source flow/settings.tcl
source tools/layout.tcl
source flow/libraries.tcl

# A round reads the routed design or the last round's, and writes its own
set build $::env(BUILD_DIR)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $build/$eco_input.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
source flow/parasitics.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_placement_padding -masters $padded_cells -left 1 -right 1

# time the routed wires
read_parasitics ${eco_input}_$stage

# note each cell's master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The antenna repair adds buffers after the last design repair, and a long net into one of them
# can leave a slew over the limit. Repair slew and load again on the extracted wires, with a margin,
# and route only what changed. Sign-off also holds the nets that case analysis makes constant to the
# limits, so the scan ports' case analysis is lifted for the repair, as for the scan trees.
foreach mode {func scan_shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
detailed_placement
global_route -end_incremental
read_constraints

# reroute the nets of every new or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$stage: [dict size $touched] nets rerouted"
global_connect
detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1
set handle [open $build/${stage}_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
check_antennas -report_file $build/${stage}_antennas.rpt

source flow/spare_check.tcl
puts [check_spares $stage]

# Write the repaired design before extraction, which drops the router's patches.
write_db $build/$stage.odb
if {$violations} {
  write_def $build/${stage}_unclean.def
  error "$stage: $violations violations are left after detailed routing, see $build/${stage}_drc.rpt"
}
write_def $build/$stage.def

# timing on extracted wires
read_parasitics $stage
report_stage $stage
