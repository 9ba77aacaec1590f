# SRAM pin drivers and capture registers

# The wrappers drive the SRAMs' address and mask pins from strong inverters, which meet the pins'
# 40 ps slew limit only with a few microns of wire and a sharp input edge that no register gives
# into their load. Each driver is set on the free site nearest its pin, just outside the halo,
# predrivers are put ahead of each one whose input moves, and all of them keep their cells and
# places through the repairs.

# Return the inverters and buffers that drive the address and mask pins of the SRAMs, each with
# its macro and pin
proc sram_pin_drivers {} {
  set drivers {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^(addr|wmask)[0-9]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [regexp {__(clk)?(inv|buf)_[0-9]+$} [[$cell getMaster] getName]] && $cell ni $seen} {
          lappend drivers [list $cell $inst $iterm]
          lappend seen $cell
        }
      }
    }
  }
  return $drivers
}

# Record the fixed cells of every row as taken stretches, by the rows' bottom edge
proc row_occupancy {} {
  global row_taken row_segments
  array unset row_taken
  array unset row_segments
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_taken([$box yMin]) {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[info exists row_taken([$box yMin])]} {
      lappend row_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Set a cell on the free site nearest the point x y, in database units, searching rows up to
# reach away, and fix it there
proc set_on_free_site {inst x y reach} {
  global row_taken row_segments
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row_y [array names row_segments] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    foreach segment $row_segments($row_y) {
      lassign $segment left right orient site
      set taken [lsort -integer -index 0 $row_taken($row_y)]
      # Try the site nearest x, then the ends of the gaps around it
      set candidates [list [expr {$left + round(double($x - $left) / $site) * $site}]]
      foreach stretch $taken {
        lappend candidates [lindex $stretch 1] [expr {[lindex $stretch 0] - $width}]
      }
      foreach candidate $candidates {
        if {$candidate < $left || $candidate + $width > $right} {
          continue
        }
        set clear 1
        foreach stretch $taken {
          if {$candidate < [lindex $stretch 1] && [lindex $stretch 0] < $candidate + $width} {
            set clear 0
            break
          }
        }
        set cost [expr {abs($candidate - $x) + $dy}]
        if {$clear && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $candidate $row_y $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    error "sram_pins: no free site near [$inst getName]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend row_taken($bottom) [list $left [expr {$left + $width}]]
}

# Set a cell on the free site nearest a macro pin, just outside the halo on the macro's side that
# the pin lies on, searching rows up to reach away, and fix it there
proc set_beside_pin {inst macro iterm reach} {
  global macro_halo
  set halo [expr {int($macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set gaps [dict create W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
    W { set_on_free_site $inst [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}] $reach }
    E { set_on_free_site $inst [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}] $reach }
    S { set_on_free_site $inst [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}] $reach }
    N { set_on_free_site $inst [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}] $reach }
  }
}

set pin_drivers [sram_pin_drivers]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($sram_driver_reach * $dbu)}]
row_occupancy

# drivers
foreach entry [lsort -index 0 $pin_drivers] {
  lassign $entry driver macro iterm
  set_beside_pin $driver $macro $iterm $reach
}

# predrivers
# The limit is in the SRAMs' own slew thresholds (10 to 90%), about 30 ps in the cells' (20 to
# 80%), so each driver whose input moves is fed by a pair of equally strong inverters beside it.
set protected {}
set predrivers 0
set inverter [[ord::get_db] findMaster $sram_driver_inverter]
foreach entry $pin_drivers {
  set driver [lindex $entry 0]
  lappend protected [get_cells [$driver getName]]
  set input [[$driver findITerm A] getNet]
  set source ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getMaster]
    }
  }
  if {$source eq "" || [string match "*conb*" [$source getName]]} {
    continue
  }
  incr predrivers
  set first [odb::dbInst_create $block $inverter sram_pin_inverter${predrivers}_first]
  set second [odb::dbInst_create $block $inverter sram_pin_inverter${predrivers}_second]
  set middle [odb::dbNet_create $block sram_pin_net${predrivers}_middle]
  set output [odb::dbNet_create $block sram_pin_net${predrivers}_output]
  [$driver findITerm A] disconnect
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  [$driver findITerm A] connect $output
  lassign [$driver getLocation] x y
  foreach cell [list $second $first] {
    set_on_free_site $cell $x $y $reach
    lappend protected [get_cells [$cell getName]]
  }
}
set_dont_touch $protected
puts "sram_pins: [llength $pin_drivers] drivers set at their pins, $predrivers of them with predrivers"

# capture registers
# Each read-data capture register is set on the free site nearest its data pin before global
# placement and stays there. Left to the placer, one port's registers ended up far from their
# pins, and the read data then crossed the die on buffered wire in half a cycle.
source flow/capture_registers.tcl
set captures [capture_registers]
foreach entry [lsort -index 0 $captures] {
  lassign $entry register macro pin
  set_beside_pin $register $macro $pin $reach
}
puts "sram_pins: [llength $captures] capture registers set at their data pins"
