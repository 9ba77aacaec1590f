# Clock gates

# Return the root gate of clk_dsp
proc root_clock_gate {} {
  global root_clock_gate
  set inst [[ord::get_db_block] findInst $root_clock_gate]
  if {$inst eq "NULL"} {
    error "clock_gates: no root gate $root_clock_gate"
  }
  return $inst
}

# Return the clock port that reaches a clock gate through other gates, buffers and inverters, or
# an empty string where none does
proc gate_clock_port {gate} {
  global clock_gate_cells
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match $clock_gate_cells [[$driver getMaster] getName]]} {
        set input [$driver findITerm CLK]
      } else {
        set input [$driver findITerm A]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Return every clock gate but the root one, each with its kind, the input pins on its output net
# and the clock port above it: a macro gate drives one SRAM clock pin alone, a bank gate drives
# registers. Bank gates stand on every clock, some of them straight on a clock port.
proc clock_gates {} {
  global root_clock_gate clock_gate_cells
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $clock_gate_cells [[$inst getMaster] getName]] || [$inst getName] eq $root_clock_gate} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
    }
    if {![llength $sinks]} {
      error "clock_gates: [$inst getName] drives nothing"
    }
    set kind bank
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      set kind macro
    }
    set port [gate_clock_port $inst]
    if {$port eq ""} {
      error "clock_gates: no clock port reaches [$inst getName]"
    }
    lappend gates [list $inst $kind $sinks $port]
  }
  return [lsort -index 0 $gates]
}

# Set the root gate next to its port, where the tree starts
proc place_root_clock_gate {} {
  global clock_gate_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [root_clock_gate]
  set port [lindex [[[$inst findITerm CLK] getNet] getBTerms] 0]
  if {$port eq ""} {
    error "clock_gates: no port drives the clock of [$inst getName]"
  }
  set pin [$port getBBox]
  $inst setPlacementStatus PLACED
  row_occupancy
  set_on_free_site $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {int($clock_gate_reach * $dbu)}]
  lassign [$inst getLocation] x y
  puts [format "clock_gates: root  %s at (%.1f, %.1f) next to %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$port getName]]
}

# Set each macro gate beside its macro's clock pin and each bank gate on the free site nearest the
# centroid of the clock pins that it drives, and fix them there. A later call moves the bank gates
# to where their registers have gone since.
proc place_clock_gates {} {
  global clock_gate_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {int($clock_gate_reach * $dbu)}]
  set gates [clock_gates]
  foreach gate $gates {
    [lindex $gate 0] setPlacementStatus PLACED
  }
  row_occupancy
  foreach gate $gates {
    lassign $gate inst kind sinks port
    if {$kind eq "macro"} {
      set pin [lindex $sinks 0]
      set_beside_pin $inst [$pin getInst] $pin $reach
      set target "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    } else {
      lassign [pin_centroid $sinks] x y
      set master [$inst getMaster]
      set_on_free_site $inst [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}] $reach
      set target [format "sinks about (%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    lassign [$inst getLocation] x y
    puts [format "clock_gates: %-5s %-8s %s at (%.1f, %.1f), %d clock pins, %s" $kind $port [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $sinks] $target]
  }
}

# Return the centroid of pins' instances in database units
proc pin_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Return a summary line with the clock pins behind the macro and bank gates and the farthest that
# a gate stands from its macro pin or from the centroid of its bank
proc report_clock_gates {} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set farthest {macro 0.0 bank 0.0}
  set sinks {macro 0 bank 0}
  foreach gate [clock_gates] {
    lassign $gate inst kind pins
    dict incr sinks $kind [llength $pins]
    set box [$inst getBBox]
    if {$kind eq "macro"} {
      set pin_box [[lindex $pins 0] getBBox]
      set x [$pin_box xCenter]
      set y [$pin_box yCenter]
    } else {
      lassign [pin_centroid $pins] x y
    }
    set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}]
    dict set farthest $kind [expr {max([dict get $farthest $kind], $distance)}]
  }
  return [format "clock gates: %d clock pins behind the macro gates and %d behind the bank gates, farthest gate %.1f um from its macro pin and %.1f um from the centroid of its bank" \
    [dict get $sinks macro] [dict get $sinks bank] [dict get $farthest macro] [dict get $farthest bank]]
}
