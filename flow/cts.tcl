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

# DSP clock root
# The DSP clock keeps its one root gate at the west port, and the always-on group stays on the
# ungated branch.
source flow/clock_gates.tcl
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port_net [[$block findBTerm clk_dsp] getNet]
set root_gate [root_clock_gate]
if {[[$root_gate findITerm CLK] getNet] ne $port_net} {
  error "cts: [$root_gate getName] is not on the clk_dsp port"
}
set gated_net [[$root_gate findITerm GCLK] getNet]
set gate_box [$root_gate getBBox]
set gate_x [expr {[$gate_box xMax] / $dbu}]
set gate_y [expr {[$gate_box yMin] / $dbu}]

# trunk end
# The trunk ends in the middle of the core's width, halfway across the band between the frame
# buffers and the macros to the north, where no macro stands in the way of its wire.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yCenter] < $core_middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set trunk_y [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
puts [format "cts: clk_dsp trunk from %s at (%.1f, %.1f) to (%.1f, %.1f)" [$root_gate getName] $gate_x $gate_y $trunk_x $trunk_y]

# Put an inverter between the driver of net and its loads, at x y in microns
proc insert_inverter {net master name x y} {
  global block dbu
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set input [odb::dbNet_create $block ${name}_input]
  $driver disconnect
  $driver connect $input
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $net
  $inverter setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inverter setPlacementStatus PLACED
  return $inverter
}

# gated trunk
# One inverter beside the gate drives the long wire, and a second one at the trunk end drives the
# tree below it.
set planned [list \
  [insert_inverter $gated_net $clock_trunk_cell clk_dsp_trunk_start $gate_x $gate_y] \
  [insert_inverter $gated_net $clock_trunk_cell clk_dsp_trunk_end $trunk_x $trunk_y]]

# always-on trunk
# The always-on group gets a root buffer beside the gate and a trunk of its own beside the gated
# one, so that only the difference to the gated branch is left to pad at the port.
set always_on_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root_gate} {
    lappend always_on_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set root_buffer [insert_buffer -buffer_cell $always_on_root_cell -load_pins $always_on_pins \
  -location [list $gate_x $gate_y] -buffer_name clk_dsp_always_on_root -net_name clk_dsp_always_on]
set always_on_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]]
lappend planned [sta::sta_to_db_inst $root_buffer] \
  [insert_inverter $always_on_net $clock_trunk_cell clk_dsp_always_on_start $gate_x $gate_y] \
  [insert_inverter $always_on_net $clock_trunk_cell clk_dsp_always_on_end $trunk_x $trunk_y]
puts "cts: [llength $always_on_pins] always-on clock pins"

# Keep the planned cells through the tree builder and the repairs
foreach inst $planned {
  $inst setDoNotTouch 1
}
global_connect
detailed_placement

# trees below the trunks
# The builder makes the levels under both trunk ends and the whole trees of the other clocks, each
# from the nets at its root.
set root_nets [dict create clk_dsp [list $gated_net $always_on_net]]
set clock_of_port {}
foreach clock [all_clocks] {
  set port [get_name [get_property $clock sources]]
  dict set clock_of_port $port [get_name $clock]
  if {[get_name $clock] ne "clk_dsp"} {
    dict set root_nets [get_name $clock] [list [[$block findBTerm $port] getNet]]
  }
}

# gated branches
# A net behind a clock gate gets a tree only when it is listed, and a branch that is built in the
# same call as the tree above it is not balanced against it (1.9 ns of skew on this layout with a
# gate ahead of each bank of eight or more registers). The trees behind the bank gates are
# therefore built first and held, so that the tree above times each gate with its own delay and
# the tree behind it, and reaches it that much earlier. A gate takes the place of the leaf level
# where it drives a macro pin or a small bank close by: its delay grows quickly with load, and its
# net is then left out.
set bank_nets {}
set direct_gates {}
set direct_reach [expr {$clock_gate_direct_reach * $dbu}]
foreach gate [clock_gates] {
  lassign $gate inst kind sinks port
  set clock [dict get $clock_of_port $port]
  set box [$inst getBBox]
  set farthest 0
  foreach iterm $sinks {
    set sink [[$iterm getInst] getBBox]
    set farthest [expr {max($farthest, abs([$sink xCenter] - [$box xCenter]) + abs([$sink yCenter] - [$box yCenter]))}]
  }
  if {$kind eq "macro" || ([llength $sinks] <= $clock_gate_direct_sinks && $farthest <= $direct_reach)} {
    dict incr direct_gates $clock
  } else {
    dict lappend bank_nets $clock [[$inst findITerm GCLK] getNet]
  }
}
foreach clock [dict keys $root_nets] {
  set direct [expr {[dict exists $direct_gates $clock] ? [dict get $direct_gates $clock] : 0}]
  set banks [expr {[dict exists $bank_nets $clock] ? [llength [dict get $bank_nets $clock]] : 0}]
  puts "cts: $clock gates below its root: $direct driving their sinks directly, $banks with a tree behind them"
}

# Return the tree cells that nets drive through buffers and inverters of the list
proc tree_cells {nets cells} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $cells || $inst in $found} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Build a clock's trees with one list of cells, those behind its bank gates first and then the
# tree above them from its root nets, and hold them all; return the held cells.
# Each clock has a call of its own. With clk_adc, clk_ramp and clk_ring in one call, in that
# order, the builder stopped on clk_ring (CTS-0900, the tree does not reach its root), and the
# clocks have no sink in common to balance.
proc build_clock {clock cells} {
  global clock_tree_options bank_nets root_nets
  set held {}
  if {[dict exists $bank_nets $clock]} {
    set nets [dict get $bank_nets $clock]
    clock_tree_synthesis {*}$clock_tree_options -clk_nets [lmap net $nets { $net getName }] -buf_list $cells
    set held [tree_cells $nets $cells]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
  set nets [dict get $root_nets $clock]
  clock_tree_synthesis {*}$clock_tree_options -clk_nets [lmap net $nets { $net getName }] -buf_list $cells
  set above [tree_cells $nets $cells]
  foreach inst $above {
    $inst setDoNotTouch 1
  }
  return [concat $held $above]
}

# Return the latest arrival of a clock at its sinks in a scene, derates included
proc latest_clock_arrival {clock scene} {
  with_output_to_variable text {
    report_clock_latency -scenes $scene -digits 3
  }
  set start [string first "Clock $clock\nrise -> rise" $text]
  if {$start < 0 || ![regexp {\n\s*[-\d.]+\s+([-\d.]+) latency} [string range $text $start end] -> late]} {
    error "cts: no latency of $clock in $scene"
  }
  return $late
}

# choose the tree cells
# The levels that the builder makes under the trunk end came out up to 0.35 ns apart between
# placements and between cell lists, with no list best on every placement. Each list is tried on
# the DSP clock alone, and the one whose last DSP clock pin is earliest at the slow corner is kept
# for every clock. The builder can stop on a list (CTS-0900, the tree does not reach its root), and
# such a list is left out.
set best_arrival ""
foreach cells $clock_tree_choices {
  set names [join [lmap cell $cells { regsub {^.*__} $cell {} }] {, }]
  if {[catch {try_and_undo {
    build_clock clk_dsp $cells
    latest_clock_arrival clk_dsp func_slow
  }} arrival]} {
    puts "cts: clk_dsp tree of $names left out, the builder stopped on it: $arrival"
    continue
  }
  puts [format "cts: clk_dsp tree of %s ends at %.3f ns" $names $arrival]
  if {$best_arrival eq "" || $arrival < $best_arrival} {
    set best_arrival $arrival
    set clock_tree_cells $cells
  }
}
if {$best_arrival eq ""} {
  error "cts: the builder stopped on every list of tree cells"
}
set held {}
foreach clock [dict keys $root_nets] {
  set tree [build_clock $clock $clock_tree_cells]
  puts "cts: $clock tree of [llength $tree] cells"
  lappend held {*}$tree
}

# balance at the port
# With the trees below the gate held, the builder times the port net against what lies behind the
# gate and the root buffer, and pads the always-on branch, which is the shorter one.
clock_tree_synthesis {*}$clock_tree_options -clk_nets [list [$port_net getName]] -buf_list $clock_tree_cells
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "cts: [llength $held] tree cells held while the port net was balanced"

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

source flow/spare_check.tcl
puts [check_spares cts]

report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
