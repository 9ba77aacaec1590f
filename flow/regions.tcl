# Placement regions

# Return the boxes {x0 y0 x1 y1}, in microns, of the south strip, the channels between the frame
# buffers and the north band, from the macros in place
proc region_boxes {} {
  global frame_buffers
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  lassign $core_box x0 y0 x1 y1
  set row {}
  foreach wrapper $frame_buffers {
    foreach inst [$block getInsts] {
      if {[string match "*$wrapper.u_sram" [$inst getName]]} {
        set box [$inst getBBox]
        lappend row [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  set row [lsort -real -index 0 $row]
  set row_bottom [lindex $row 0 1]
  set row_top [lindex $row 0 3]
  set regions [list south_strip [list $x0 $y0 $x1 $row_bottom]]
  set left $x0
  set index 0
  foreach box $row {
    lappend regions channel$index [list $left $row_bottom [lindex $box 0] $row_top]
    set left [lindex $box 2]
    incr index
  }
  lappend regions channel$index [list $left $row_bottom $x1 $row_top]
  lappend regions north_band [list $x0 $row_top $x1 $y1]
  return $regions
}

# Report the cell density of each region: cell area over the row area left to cells there
proc report_regions {label} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set regions [region_boxes]
  set row_area {}
  set cell_area {}
  dict for {name box} $regions {
    dict set row_area $name 0.0
    dict set cell_area $name 0.0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name region} $regions {
      lassign $region x0 y0 x1 y1
      set width [expr {min([$box xMax] / $dbu, $x1) - max([$box xMin] / $dbu, $x0)}]
      set height [expr {min([$box yMax] / $dbu, $y1) - max([$box yMin] / $dbu, $y0)}]
      if {$width > 0 && $height > 0} {
        dict set row_area $name [expr {[dict get $row_area $name] + $width * $height}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict for {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set cell_area $name [expr {[dict get $cell_area $name] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  set total_cells 0.0
  set total_rows 0.0
  set lines {}
  dict for {name box} $regions {
    set cells [dict get $cell_area $name]
    set rows [dict get $row_area $name]
    set total_cells [expr {$total_cells + $cells}]
    set total_rows [expr {$total_rows + $rows}]
    lappend lines [format "regions: %-8s %-12s %6.1f%% of %9.0f um2" $label $name [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}] $rows]
  }
  lappend lines [format "regions: %-8s %-12s %6.1f%% of %9.0f um2" $label core [expr {100.0 * $total_cells / $total_rows}] $total_rows]
  foreach line $lines {
    puts $line
  }
  return $lines
}
