# Guapore-QEC clock trees and timing repair

source flow/settings.tcl
source tools/layout.tcl
source flow/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/placed.odb
source flow/scenes.tcl
source flow/reports.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Keep the padded cells one site clear of their neighbours
set_placement_padding -masters $padded_cells -left 1 -right 1

# port buffers
# Every port that switches meets a buffer first. The scan inputs are constant in functional mode,
# which the port buffering skips, so they get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports {scan_in[*]}] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] ref_name] eq $port_buffer} {
    continue
  }
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  regexp {\[([0-9]+)\]} [get_full_name $port] -> index
  insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] \
    -location [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]] \
    -buffer_name scan_in_buffer$index -net_name scan_in_buffered$index
}

# scan enable and mode trees
# Both ports are held by case analysis in every mode, which would leave their nets unrepaired.
# The case analysis is lifted while the design is repaired, which gives scan_en its own buffer
# tree, and the constraints are read again after the clock tree. The margin covers what routing
# adds to the estimates, since no later repair sees these nets.
foreach mode {func scan_shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
estimate_parasitics -placement
repair_design -slew_margin $scan_tree_slew_margin -cap_margin $scan_tree_slew_margin

# Keep both trees through the later repairs, which see constant nets and would size them down
set scan_tree {}
set nets [lmap port {scan_en scan_mode} { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] && $inst ni $scan_tree} {
      lappend scan_tree $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
foreach inst $scan_tree {
  $inst setDoNotTouch 1
}
puts "cts: [llength $scan_tree] buffers and inverters in the scan enable and mode trees"
detailed_placement

# clock trees
# The DSP clock keeps its one root gate at the port, and the always-on group stays on the
# ungated branch.
clock_tree_synthesis {*}$clock_tree_options

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage tree

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# supplies
global_connect

report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
