# Register clocks

# Map every register to the clock that captures at it
set register_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $cell] [get_name $clock]
  }
}

# Return the clocks of the registers among cells
proc clocks_of {cells} {
  global register_clock
  set clocks {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $register_clock $name] && [dict get $register_clock $name] ni $clocks} {
      lappend clocks [dict get $register_clock $name]
    }
  }
  return $clocks
}

# Return the shortest period among clocks
proc fastest_period {clocks} {
  set periods [lmap clock $clocks { get_property [get_clocks $clock] period }]
  return [tcl::mathfunc::min {*}$periods]
}

# Return the clock words for a scan port: at the mean arrival of the one clock whose flops it
# reaches, or nothing while the chain is not stitched
proc scan_port_clock {port} {
  global scan_port_arrival
  set port [get_ports $port]
  if {[get_property $port direction] eq "input"} {
    set clocks [clocks_of [get_fanout -from $port -endpoints_only -only_cells]]
  } else {
    set clocks [clocks_of [get_fanin -to $port -startpoints_only -only_cells]]
  }
  if {[llength $clocks] != 1} {
    return {}
  }
  if {![info exists scan_port_arrival($clocks)]} {
    set scan_port_arrival($clocks) [at_mean_arrival $clocks]
  }
  return $scan_port_arrival($clocks)
}
