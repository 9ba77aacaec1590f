# SRAM read-data capture registers

# Return the read-data capture registers, each with its macro and data pin
proc capture_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.+?)\.(g_port1\.)?capture([01])_q\\?\[([0-9]+)\\?\]} [$inst getName] -> wrapper - port bit] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set macro [$block findInst $wrapper.u_sram]
    if {$macro eq "NULL"} {
      error "capture_registers: no macro in $wrapper for [$inst getName]"
    }
    set pin [$macro findITerm "dout$port\[$bit\]"]
    if {$pin eq "NULL" || [$pin getNet] ne [[$inst findITerm D] getNet]} {
      error "capture_registers: [$inst getName] does not capture [$macro getName]/dout$port\[$bit\]"
    }
    lappend registers [list $inst $macro $pin $port]
  }
  if {![llength $registers]} {
    error "capture_registers: no capture register found"
  }
  return $registers
}

# Set each capture register on the free site nearest its data pin and fix it there
proc place_capture_registers {} {
  global sram_driver_reach
  set reach [expr {int($sram_driver_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set registers [capture_registers]
  row_occupancy
  foreach entry [lsort -index 0 $registers] {
    lassign $entry register macro pin
    set_beside_pin $register $macro $pin $reach
  }
  puts "capture_registers: [llength $registers] registers set at their data pins"
}

# Return a summary line for each macro port with the worst Manhattan distance from a capture
# register's centre to its data pin, and stop if one is over the limit
proc report_capture_registers {} {
  global capture_register_limit
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set ports {}
  foreach entry [capture_registers] {
    lassign $entry register macro pin port
    set box [$register getBBox]
    set pin_box [$pin getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])) / $dbu}]
    dict lappend ports "[$macro getName] port $port" [list $distance [$register getName]]
  }
  set lines {}
  set over {}
  dict for {key distances} $ports {
    lassign [lindex [lsort -real -decreasing -index 0 $distances] 0] worst register
    lappend lines [format "capture registers: %-26s %2d registers, worst %5.1f um from its pin (%s), limit %.0f um" \
      $key [llength $distances] $worst $register $capture_register_limit]
    if {$worst > $capture_register_limit} {
      lappend over [format "%s %.1f um" $register $worst]
    }
  }
  if {[llength $over]} {
    error "capture_registers: capture registers over $capture_register_limit um from their pins: [join $over {, }]"
  }
  return [lsort $lines]
}
