# Reset tree arrivals

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(RESET_TREES_DEF)
source flow/reset_trees.tcl

# Time the functional mode at the slow corner, on the extracted wires of a routed design or on
# the placement's estimate
if {[info exists ::env(RESET_TREES_SPEF)] && $::env(RESET_TREES_SPEF) ne ""} {
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  read_spef $::env(RESET_TREES_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FUNC_SDC)
  estimate_parasitics -placement
}

# Return the timer's pins of a net by their database pins
proc timer_pins {net} {
  set found [get_nets -quiet [string map {\[ \\\[ \] \\\]} [$net getName]]]
  if {![llength $found]} {
    error "reset_trees: the timer has no net [$net getName]"
  }
  set pins {}
  foreach pin [get_pins -of_objects $found] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  return $pins
}

# Return the pins under a tree's root, each with the tree cells and the other buffers and
# inverters on its way. The inverter of the loads that take the reset inverted counts as a pin.
proc tree_pins {net} {
  set pins {}
  set nets [list $net 0 0]
  while {[llength $nets]} {
    set nets [lassign $nets net levels others]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[reset_cell_kind [[$inst getMaster] getName]] ne "" && ![string match "reset_tree_*_inverted" $name]} {
        if {[string match "reset_tree_*" $name]} {
          lappend nets [[output_iterm $inst] getNet] [expr {$levels + 1}] $others
        } else {
          lappend nets [[output_iterm $inst] getNet] $levels [expr {$others + 1}]
        }
      } else {
        lappend pins [list $iterm $levels $others]
      }
    }
  }
  return $pins
}

# Write a line for each tree (label, root pin, tree cells) and one for each of its pins (label,
# pin, kind, tree levels on its way, other cells on its way, and the delay from the root)
set handle [open $::env(RESET_TREES_TSV) w]
puts $handle "# [file tail $::env(RESET_TREES_DEF)], slow corner, [expr {[info exists ::clock_tree_built] ? "extracted wires" : "placement estimate"}]"
set count 0
foreach {label flop} [reset_tree_sources] {
  lassign [reset_tree_root $flop] root inverted
  set root_pin [dict get [timer_pins [$root getNet]] $root]
  set root_arrival [get_property $root_pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  set pins [tree_pins [$root getNet]]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^reset_tree_(.+)_[0-9]+_[0-9]+$} [$inst getName] -> tree] && $tree eq $label} {
      incr cells
    }
  }
  puts $handle [join [list tree $label [get_full_name $root_pin] $cells] \t]
  set net_pins {}
  foreach entry $pins {
    lassign $entry iterm levels others
    set net [$iterm getNet]
    if {![dict exists $net_pins $net]} {
      dict set net_pins $net [timer_pins $net]
    }
    set pin [dict get $net_pins $net $iterm]
    set kind [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? "reset" : "other"}]
    if {[catch {expr {[get_property $pin arrival_max_rise] - $root_arrival}} delay]} {
      error "reset_trees: [get_full_name $pin] has no arrival from [get_full_name $root_pin]"
    }
    puts $handle [format "pin\t%s\t%s\t%s\t%d\t%d\t%.4f" $label [get_full_name $pin] $kind $levels $others $delay]
    incr count
  }
}
close $handle
puts "reset_trees: $count pins written to $::env(RESET_TREES_TSV)"
