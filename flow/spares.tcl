# Spare cells

source flow/spare_check.tcl

# tile grid
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]

# Return the tile of a point in database units
proc spare_tile {x y} {
  global core pitch
  return [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
}

# row area by tile
# Each tile keeps the area of its rows and their centroid, as sums weighted by area.
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $pitch)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $pitch)}]
    if {$right <= $left} {
      continue
    }
    set tile [list $column [lindex [spare_tile [$box xMin] [$box yMin]] 1]]
    set area [expr {double($right - $left) * $row_height}]
    if {![dict exists $row_area $tile]} {
      dict set row_area $tile {0.0 0.0 0.0}
    }
    lassign [dict get $row_area $tile] total sum_x sum_y
    dict set row_area $tile [list [expr {$total + $area}] [expr {$sum_x + $area * ($left + $right) / 2.0}] \
      [expr {$sum_y + $area * ([$box yMin] + $row_height / 2.0)}]]
  }
}

# logic that fixes would touch, by tile
set logic_area {}
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] ni $spare_dense_modules} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set tile [spare_tile $x $y]
  if {![dict exists $logic_area $tile]} {
    dict set logic_area $tile {0.0 0.0 0.0}
  }
  lassign [dict get $logic_area $tile] total sum_x sum_y
  dict set logic_area $tile [list [expr {$total + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}

# group places
# Every tile with rows gets a group at the centroid of its rows, and a tile with dense logic of the
# listed modules a second one at the centroid of that logic.
set places {}
foreach tile [lsort -dictionary [dict keys $row_area]] {
  lassign [dict get $row_area $tile] total sum_x sum_y
  lappend places [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
  if {[dict exists $logic_area $tile]} {
    lassign [dict get $logic_area $tile] total sum_x sum_y
    if {$total >= $spare_dense_area * $dbu * $dbu} {
      lappend places [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
    }
  }
}

# Return the lower left corner and orientation of the free stretch of width in a row that lies
# nearest the point x y, in database units, within reach rows up or down
proc free_stretch {width x y reach} {
  global row_taken row_segments row_height
  set best ""
  foreach row_y [array names row_segments] {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set taken [lsort -integer -index 0 $row_taken($row_y)]
    foreach segment $row_segments($row_y) {
      lassign $segment left right orient site
      set start $left
      foreach stretch [concat $taken [list [list $right $right]]] {
        lassign $stretch taken_left taken_right
        set end [expr {min($taken_left, $right)}]
        if {$end - $start >= $width} {
          set candidate [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
          set candidate [expr {min(max($candidate, $start), $end - $width)}]
          set cost [expr {abs($candidate + $width / 2 - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y $orient]
          }
        }
        set start [expr {max($start, $taken_right)}]
        if {$start >= $right} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free stretch of [expr {$width / $site_width}] sites near ($x, $y)"
  }
  return [lrange $best 1 end]
}

# Set cells side by side from a left edge on a row, with gaps given as numbers of sites, fixed
proc set_in_stretch {pieces left bottom orient} {
  global row_taken site_width
  set start $left
  foreach piece $pieces {
    if {[string is integer $piece]} {
      incr left [expr {$piece * $site_width}]
      continue
    }
    $piece setOrient $orient
    $piece setLocation $left $bottom
    $piece setPlacementStatus FIRM
    incr left [[$piece getMaster] getWidth]
  }
  lappend row_taken($bottom) [list $start $left]
}

# Return the width of a stretch of cells and gaps
proc stretch_width {pieces} {
  global site_width
  set width 0
  foreach piece $pieces {
    incr width [expr {[string is integer $piece] ? $piece * $site_width : [[$piece getMaster] getWidth]}]
  }
  return $width
}

# groups
# Each group is set in stretches around its place: the first two cells of the mix with the tie cell
# between them, then the others, widest first. The tie cell keeps a site clear on each side, as its
# padding asks, and its neighbours are the group's own, so no other cell can abut it. It holds every
# input of the group low but the flop's reset, which it holds high, so that no reset pin moves
# while the scan chains shift. The logic cells, the tie cell and its nets are kept from every
# repair. The flop stays free, because the tree builder stops on a flop under dont_touch, and no
# repair can reach it with its inputs tied and its output open.
row_occupancy
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row_y [array names row_taken] {
    if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
      lappend row_taken($row_y) [list [$box xMin] [$box xMax]]
    }
  }
}
set reach [expr {round($spare_reach * $dbu)}]
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set group 0
set spare_area 0.0
foreach place $places {
  lassign $place x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells {}
  foreach name $spare_cells {
    set master [[ord::get_db] findMaster $name]
    set cell [odb::dbInst_create $block $master spare_${group}_[regsub {^.*__} $name {}]]
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $cell
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set stretches [list [list [lindex $cells 0] 1 $tie 1 [lindex $cells 1]]]
  set others [lmap cell [lrange $cells 2 end] { list [[$cell getMaster] getWidth] $cell }]
  foreach entry [lsort -integer -decreasing -index 0 $others] {
    lappend stretches [list [lindex $entry 1]]
  }
  foreach pieces $stretches {
    set_in_stretch $pieces {*}[free_stretch [stretch_width $pieces] $x $y $reach]
  }
  foreach cell $cells {
    if {[$cell findITerm CLK] eq "NULL"} {
      $cell setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}
puts [format "spares: %d groups of %d cells and a tie cell, %.0f um2 without the tie cells, on a %.0f um grid" \
  $group [llength $spare_cells] $spare_area $spare_pitch]
