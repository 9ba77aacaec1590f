# Free sites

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
    error "free_sites: no free site near [$inst getName]"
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
