# Regional reset registers

# Return the reset pins that a net reaches through buffers, inverters and the scan bypass
# multiplexer, and the cells on the way
proc reset_fanout {net} {
  set pins {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {RESET_B SET_B}} {
        lappend pins $iterm
      } elseif {$pin in {A A0 A1} && [regexp {__(clk)?(buf|inv|mux2i?)_[0-9]+$} [[$inst getMaster] getName]] && $inst ni $cells} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins $cells]
}

# the RTL's count of clk_dsp reset regions
set reset_region_count 6

# Return the clk_dsp regional reset registers by region
proc reset_registers {} {
  global reset_region_count
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_clock_reset\.region_q\\?\[([0-9]+)\\?\]} [$inst getName] -> region] && [$inst findITerm CLK] ne "NULL"} {
      dict set registers $region $inst
    }
  }
  for {set region 0} {$region < $reset_region_count} {incr region} {
    if {![dict exists $registers $region]} {
      error "reset_registers: no regional reset register for region $region of $reset_region_count"
    }
  }
  if {[dict size $registers] != $reset_region_count} {
    error "reset_registers: found [dict size $registers] regional reset registers, not $reset_region_count"
  }
  return [lsort -stride 2 -integer -index 0 $registers]
}

# Return the centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return a summary line for each register: its place, its reset pins, their centroid, the Manhattan
# distance to the farthest of them, which is the longest wire that its reset tree must span, and
# the worst recovery and removal slack of the paths that it launches
proc report_reset_registers {label} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set lines {}
  dict for {region inst} [reset_registers] {
    lassign [reset_fanout [[$inst findITerm Q] getNet]] pins cells
    lassign [inst_centre $inst] x y
    set sum_x 0.0
    set sum_y 0.0
    set farthest 0
    foreach iterm $pins {
      lassign [inst_centre [$iterm getInst]] pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
      set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_group asynchronous -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        lappend slacks -
      } else {
        lappend slacks [format %.3f [get_property $path slack]]
      }
    }
    set count [llength $pins]
    lappend lines [format "reset registers: %-7s region %d at (%6.1f, %6.1f), %3d reset pins about (%6.1f, %6.1f), farthest %6.1f um, recovery %s ns, removal %s ns" \
      $label $region [expr {$x / $dbu}] [expr {$y / $dbu}] $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
      [expr {$farthest / $dbu}] {*}$slacks]
  }
  return $lines
}

# Set each register on the free site nearest the centroid of the reset pins of its region, with
# its bypass multiplexer beside it and its tie cell next to it, so that the recovery paths stay in
# the region, and fix both there. The multiplexer is kept from resizing as well, which would push
# it into its neighbours, but the register stays free, because the tree builder stops on a clock
# sink under dont_touch. A second call moves them to where their regions' pins have gone since.
proc place_reset_registers {} {
  global reset_register_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {int($reset_register_reach * $dbu)}]

  # centroids and multiplexers
  # The registers and multiplexers are freed first, so that their own sites count as free.
  set moves {}
  dict for {region inst} [reset_registers] {
    lassign [reset_fanout [[$inst findITerm Q] getNet]] pins cells
    if {![llength $pins]} {
      error "reset_registers: [$inst getName] reaches no reset pin"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mux ""
    foreach cell $cells {
      if {[string match "*__mux2*" [[$cell getMaster] getName]]} {
        set mux $cell
        break
      }
    }
    if {$mux eq ""} {
      error "reset_registers: no bypass multiplexer after [$inst getName]"
    }
    $inst setPlacementStatus PLACED
    $mux setPlacementStatus PLACED
    lappend moves [list $region $inst $mux [llength $pins] [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  }

  row_occupancy
  foreach move $moves {
    lassign $move region inst mux count x y
    set master [$inst getMaster]
    set_on_free_site $inst [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}] $reach
    lassign [$inst getLocation] left bottom
    set_on_free_site $mux [expr {$left + [$master getWidth]}] $bottom $reach
    $mux setDoNotTouch 1

    # tie cells of the register's inputs
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set tie [$driver getInst]
        if {[$driver isOutputSignal] && [string match "*__conb_*" [[$tie getMaster] getName]]} {
          $tie setLocation [expr {$left - [[$tie getMaster] getWidth]}] $bottom
          $tie setPlacementStatus PLACED
        }
      }
    }
    puts [format "reset_registers: region %d register %s set at (%.1f, %.1f) for %d reset pins, %s beside it" \
      $region [$inst getName] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] $count [$mux getName]]
  }
}
