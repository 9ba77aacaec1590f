# SRAM pin drivers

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
