# Reset trees

# tree shape
# The pin count over the first number gives the count of leaves, and every buffer above the leaves
# drives at most the second number of cells. Cuts at gaps and the freedom of a tenth at each cut let
# a leaf take more or fewer pins than its share.
set reset_tree_leaf_pins 24
set reset_tree_fanout 4

# cells
# Every cell of a level first takes the same size, the smallest of these whose slew at the slow
# corner stays under the bound in ns on every net of the level. Plain buffers are used, so that no
# clock tree step takes them for its own; a tree whose root carries the reset inverted starts with
# an inverter.
set reset_tree_buffers {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set reset_tree_inverters {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8
  sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16}
set reset_tree_slew 0.25
# The root cell and the trunk start at this place in the lists, because each drives a long wire alone
set reset_tree_trunk_size 3
# After that, single cells are resized, one a tree in each of at most this many rounds, until the
# skew at the slow corner is under the target in ns or no cell can change: the lowest cell above
# the latest pin grows, or where none can, the lowest one above the earliest pin shrinks.
set reset_tree_skew_target 0.15
set reset_tree_rounds 300
# the inverter of the loads that take a reset inverted
set reset_tree_inverter sky130_fd_sc_hd__inv_2
# A buffer searches this many microns up and down for a free site
set reset_tree_reach 40.0
# The timer's repair buffers a reset net that spans far, even within its limits, so no tree net is
# to reach more than this many microns from its driver where more levels or a trunk can avoid it.
# Pins more than half of that apart along a cut are split there, so that stray pins get a leaf of
# their own rather than stretch a leaf of their neighbours.
set reset_tree_span 400.0

# report bounds at the slow corner, in ns
set reset_tree_skew_limit 0.4
set reset_tree_insertion_limit 3.0

# Return the reset sources as a list of label and flop: each clk_dsp regional register, then each
# synchronizer's output stage
proc reset_tree_sources {} {
  set synchronizers {
    dsp u_clock_reset.u_dsp_reset.u_domain_sync.stage1_q
    dsp_aon u_clock_reset.u_dsp_reset.u_por_sync.stage1_q
    adc u_clock_reset.u_adc_reset.u_domain_sync.stage1_q
    adc_por u_clock_reset.u_adc_reset.u_por_sync.stage1_q
    ramp u_clock_reset.u_ramp_reset.u_domain_sync.stage1_q
    ramp_por u_clock_reset.u_ramp_reset.u_por_sync.stage1_q
    ring u_clock_reset.u_ring_reset_sync.stage1_q
  }
  set regions {}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^u_clock_reset\.region_q\\?\[([0-9]+)\\?\]} $name -> region]} {
      lappend regions $region $inst
    }
    foreach {label flop} $synchronizers {
      if {[string first "$flop\$" $name] == 0} {
        dict set found $label $inst
      }
    }
  }
  if {![llength $regions]} {
    error "reset_trees: no clk_dsp regional reset register"
  }
  set sources {}
  foreach {region inst} [lsort -stride 2 -integer -index 0 $regions] {
    lappend sources region$region $inst
  }
  foreach {label flop} $synchronizers {
    if {![dict exists $found $label]} {
      error "reset_trees: no flop $flop"
    }
    lappend sources $label [dict get $found $label]
  }
  return $sources
}

# Return the output pin of an instance
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reset_trees: [$inst getName] has no output"
}

# Return buf or inv for a master that buffers or inverts its one input, delay cells counted as
# buffers, else an empty string
proc reset_cell_kind {master} {
  if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
    return inv
  }
  if {[regexp {__((clk)?buf_[0-9]+|dlygate\w+|clkdlybuf\w+|dlymetal\w+)$} $master]} {
    return buf
  }
  return ""
}

# Return the input pins that a net reaches through buffers and inverters, each with the count of
# inverters on its way modulo 2, and the buffers and inverters passed
proc reset_tree_loads {net} {
  set loads {}
  set cells {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [reset_cell_kind [[$inst getMaster] getName]]
      if {$kind ne "" && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend cells $inst
        lappend nets [[output_iterm $inst] getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]
      } else {
        lappend loads $iterm $parity
      }
    }
  }
  return [list $loads $cells]
}

# Return the output pin of a source's scan bypass multiplexer, where its tree starts, and 1 if
# that pin carries the reset inverted, else 0
proc reset_tree_root {flop} {
  lassign [reset_tree_loads [[$flop findITerm Q] getNet]] loads
  foreach {iterm parity} $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A1" && [regexp {__mux2(i?)_[0-9]+$} $master -> inverting]} {
      return [list [output_iterm [$iterm getInst]] [expr {$parity ^ ($inverting eq "i")}]]
    }
  }
  error "reset_trees: no scan bypass multiplexer after [$flop getName]"
}

# Return the centre of an instance in database units
proc reset_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return, for each point of a list, the half perimeter of the box of the points up to it
proc box_sizes {points} {
  lassign [lindex $points 0] left bottom
  set right $left
  set top $bottom
  set sizes {}
  foreach point $points {
    lassign $point x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
    lappend sizes [expr {$right - $left + $top - $bottom}]
  }
  return $sizes
}

# Split points, each a list of x, y and more, into parts by cutting them in two again and again:
# at the widest gap on either side where it is wider than half the span, with the parts shared by
# count, or else at the cut across either side that keeps the counts within a tenth of an even
# share and gives the two smallest boxes
proc split_points {points parts} {
  global reset_tree_span
  if {$parts == 1} {
    return [list $points]
  }
  if {[llength $points] < 2} {
    return [concat [list $points] [lrepeat [expr {$parts - 1}] {}]]
  }
  set count [llength $points]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # widest gap on either side
  set gap 0
  foreach side {0 1} {
    set along [lsort -integer -index $side $points]
    for {set index 1} {$index < $count} {incr index} {
      set width [expr {[lindex $along $index $side] - [lindex $along [expr {$index - 1}] $side]}]
      if {$width > $gap} {
        set gap $width
        set gap_index $index
        set sorted $along
      }
    }
  }
  if {$gap > $reset_tree_span * $dbu / 2} {
    set cut $gap_index
    set first [expr {min(max(int(round($parts * double($cut) / $count)), 1), $parts - 1)}]
  } else {
    set first [expr {$parts / 2}]
    set middle [expr {$count * double($first) / $parts}]
    set low [expr {max(1, int(ceil($middle * 0.9)))}]
    set high [expr {max($low, min($count - 1, int($middle * 1.1)))}]
    set best ""
    foreach side {0 1} {
      set along [lsort -integer -index $side $points]
      set before [box_sizes $along]
      set after [lreverse [box_sizes [lreverse $along]]]
      for {set index $low} {$index <= $high} {incr index} {
        set cost [expr {[lindex $before [expr {$index - 1}]] + [lindex $after $index]}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set cut $index
          set sorted $along
        }
      }
    }
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Return the farthest that a point lies from the mean point of its leaf, in database units, for
# points split depth times into fanout parts
proc leaf_reach {points depth fanout} {
  set parts [list $points]
  for {set level 0} {$level < $depth} {incr level} {
    set parts [concat {*}[lmap part $parts { split_points $part $fanout }]]
  }
  set reach 0
  foreach part $parts {
    if {[llength $part]} {
      lassign [mean_point $part] x y
      foreach point $part {
        set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
    }
  }
  return $reach
}

# Return the mean point of a list of points
proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# Return the point of a row nearest x y, all in database units, for a cell of the given width
proc nearest_row_point {x y width} {
  global row_segments
  set best ""
  foreach row_y [array names row_segments] {
    foreach segment $row_segments($row_y) {
      lassign $segment left right
      set row_x [expr {min(max($x, $left), $right - $width)}]
      set cost [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_x $row_y]
      }
    }
  }
  return [lrange $best 1 2]
}

# Put a cell between net and the given loads, at x y in database units
proc insert_reset_cell {net loads master name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  lassign [nearest_row_point $x $y [$master getWidth]] row_x row_y
  $cell setLocation $row_x $row_y
  $cell setPlacementStatus PLACED
  return $cell
}

# Build one source's tree and return its levels, each a list of cells. The first level is a single
# cell beside the root, an inverter where the root carries the reset inverted. Below it the pins
# are split by place into as many parts at every level, each leaf stands at the centroid of its
# pins and each buffer above the leaves in the middle of its children. Loads that take the reset
# inverted share one inverter, which hangs on the tree as one more pin.
proc build_reset_tree {label root inverted} {
  global reset_tree_leaf_pins reset_tree_fanout reset_tree_buffers reset_tree_inverters reset_tree_inverter reset_tree_span \
    reset_tree_trunk_size

  # pins, old buffers and inverters
  set net [$root getNet]
  lassign [reset_tree_loads $net] loads cells
  foreach cell $cells {
    set output [[output_iterm $cell] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  set pins {}
  set complements {}
  foreach {iterm parity} $loads {
    if {$parity ^ $inverted} {
      lappend complements $iterm
    } else {
      lappend pins $iterm
    }
  }
  if {[llength $complements]} {
    lassign [mean_point [lmap iterm $complements { reset_tree_centre [$iterm getInst] }]] x y
    set complement [insert_reset_cell $net $complements $reset_tree_inverter reset_tree_${label}_inverted $x $y]
    lappend pins [$complement findITerm A]
  }
  set points {}
  foreach iterm $pins {
    lappend points [concat [reset_tree_centre [$iterm getInst]] [list $iterm]]
  }

  # depth and fanout
  # The leaves take at most their share of pins. Up to twice as many leaves are tried while one
  # of them reaches past the span, and if none of these is free of that, the first is kept.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set share [expr {int(ceil([llength $points] / double($reset_tree_leaf_pins)))}]
  set most [expr {max(2 * $share, min(2 * [llength $points], 16))}]
  set leaves $share
  set plans {}
  while {1} {
    set depth 0
    while {$reset_tree_fanout ** $depth < $leaves} {
      incr depth
    }
    set fanout 1
    while {$depth > 0 && $fanout ** $depth < $leaves} {
      incr fanout
    }
    if {$fanout ** $depth > $most} {
      set plan [lindex $plans 0]
      break
    }
    lappend plans [list $depth $fanout]
    if {[leaf_reach $points $depth $fanout] <= $reset_tree_span * $dbu} {
      set plan [lindex $plans end]
      break
    }
    set leaves [expr {$fanout ** $depth + 1}]
  }
  lassign $plan depth fanout

  # root cell
  lassign [reset_tree_centre [$root getInst]] x y
  set master [lindex [expr {$inverted ? $reset_tree_inverters : $reset_tree_buffers}] $reset_tree_trunk_size]
  set top [insert_reset_cell $net [lmap point $points { lindex $point 2 }] $master reset_tree_${label}_1_0 $x $y]
  set levels [list [list $top]]
  set nodes [list [list $top $points]]

  # levels below it
  for {set level 2} {$level <= $depth + 1} {incr level} {
    set below {}
    set index 0
    foreach node $nodes {
      lassign $node parent parent_points
      set parent_net [[output_iterm $parent] getNet]
      foreach part [split_points $parent_points $fanout] {
        if {![llength $part]} {
          continue
        }
        lassign [mean_point $part] x y
        set buffer [insert_reset_cell $parent_net [lmap point $part { lindex $point 2 }] [lindex $reset_tree_buffers 0] \
          reset_tree_${label}_${level}_$index $x $y]
        lappend below [list $buffer $part]
        incr index
      }
    }
    lappend levels [lmap node $below { lindex $node 0 }]
    set nodes $below
  }

  # Move every buffer between the root and the leaves to the middle of its children's box, so that
  # its longest wire is as short as it can be.
  for {set level [expr {[llength $levels] - 2}]} {$level > 0} {incr level -1} {
    foreach cell [lindex $levels $level] {
      set xs {}
      set ys {}
      foreach iterm [[[output_iterm $cell] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      lassign [nearest_row_point $x $y [[$cell getMaster] getWidth]] row_x row_y
      $cell setLocation $row_x $row_y
    }
  }

  # trunk
  # Where the root cell stands farther than the span from the middle of the level below, a chain of
  # single buffers carries the reset there, with at most a span between each and the next.
  if {[llength $levels] > 1} {
    set top [lindex $levels 0 0]
    set xs [lmap cell [lindex $levels 1] { lindex [$cell getLocation] 0 }]
    set ys [lmap cell [lindex $levels 1] { lindex [$cell getLocation] 1 }]
    lassign [$top getLocation] top_x top_y
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set distance [expr {abs($middle_x - $top_x) + abs($middle_y - $top_y)}]
    if {$distance > $reset_tree_span * $dbu} {
      set hops [expr {int(ceil($distance / ($reset_tree_span * $dbu)))}]
      set loads [lmap cell [lindex $levels 1] { $cell findITerm A }]
      set driver $top
      set trunk {}
      for {set hop 1} {$hop <= $hops} {incr hop} {
        set x [expr {round($top_x + ($middle_x - $top_x) * double($hop) / $hops)}]
        set y [expr {round($top_y + ($middle_y - $top_y) * double($hop) / $hops)}]
        set driver [insert_reset_cell [[output_iterm $driver] getNet] $loads [lindex $reset_tree_buffers $reset_tree_trunk_size] \
          reset_tree_${label}_trunk$hop $x $y]
        lappend trunk [list $driver]
      }
      set levels [concat [lrange $levels 0 0] $trunk [lrange $levels 1 end]]
    }
  }

  # Name the cells and their nets by level, through names of their own first, because a trunk
  # moves the levels below it. A net never takes its driver's name, which a parasitics file
  # would read as that cell's pins.
  for {set level 0} {$level < [llength $levels]} {incr level} {
    set index 0
    foreach cell [lindex $levels $level] {
      set name reset_tree_${label}_[expr {$level + 1}]_$index
      $cell rename ${name}_cell
      [[output_iterm $cell] getNet] rename ${name}_net
      incr index
    }
  }
  foreach level $levels {
    foreach cell $level {
      set name [regsub {_cell$} [$cell getName] {}]
      $cell rename $name
      [[output_iterm $cell] getNet] rename ${name}_out
    }
  }
  return $levels
}

# Return the worst slew in ns at the loads of the buffers' outputs
proc worst_reset_slew {buffers} {
  set worst 0.0
  foreach buffer $buffers {
    set net [get_nets [[[output_iterm $buffer] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Return the cell list that a tree cell's size is taken from, and its place in it
proc reset_cell_size {cell} {
  global reset_tree_buffers reset_tree_inverters
  set master [[$cell getMaster] getName]
  set cells [expr {[string match "*__inv_*" $master] ? $reset_tree_inverters : $reset_tree_buffers}]
  return [list $cells [lsearch -exact $cells $master]]
}

# Give a tree cell the size at index in its cell list
proc set_reset_cell_size {cell index} {
  lassign [reset_cell_size $cell] cells
  $cell swapMaster [[ord::get_db] findMaster [lindex $cells $index]]
}

# Return the cell that drives a tree cell's input
proc reset_cell_parent {cell} {
  foreach iterm [[[$cell findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Return the arrivals in ns at the reset and set pins of a tree's leaves, each with its leaf
proc reset_tree_arrivals {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    set net [get_nets [[[output_iterm $leaf] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[regexp {/(RESET|SET)_B$} [get_full_name $pin]]} {
        lappend arrivals [list [get_property $pin arrival_max_rise] $leaf]
      }
    }
  }
  if {![llength $arrivals]} {
    return [list [list 0.0 [lindex $leaves 0]]]
  }
  return [lsort -real -index 0 $arrivals]
}

# Build a tree for every reset source, size its levels, set its cells on free sites and keep it
# from timing repair. The nets of the last level stay open to the hold repair, which may pad them.
proc build_reset_trees {} {
  global reset_tree_slew reset_tree_reach reset_tree_skew_target reset_tree_rounds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  row_occupancy

  # trees
  set trees {}
  foreach {label flop} [reset_tree_sources] {
    lassign [reset_tree_root $flop] root inverted
    dict set trees $label [list $root [build_reset_tree $label $root $inverted]]
  }

  # level sizes
  # A level grows to the next size while its slew is over the bound.
  set changed 1
  while {$changed} {
    set changed 0
    estimate_parasitics -placement
    dict for {label tree} $trees {
      foreach level [lindex $tree 1] {
        lassign [reset_cell_size [lindex $level 0]] cells size
        if {$size + 1 < [llength $cells] && [worst_reset_slew $level] > $reset_tree_slew} {
          foreach cell $level {
            set_reset_cell_size $cell [expr {$size + 1}]
          }
          set changed 1
        }
      }
    }
  }

  # balance
  # A cell that shrank past the slew bound takes its size back and is left alone from then on.
  set held {}
  set shrunk {}
  set settled {}
  for {set round 0} {$round < $reset_tree_rounds} {incr round} {
    estimate_parasitics -placement
    foreach {cell size} $shrunk {
      if {[worst_reset_slew [list $cell]] > $reset_tree_slew} {
        set_reset_cell_size $cell $size
        lappend held $cell
      }
    }
    if {[llength $shrunk]} {
      set shrunk {}
      continue
    }
    set moved 0
    dict for {label tree} $trees {
      lassign $tree root levels
      set arrivals [reset_tree_arrivals [lindex $levels end]]
      if {[lindex $arrivals end 0] - [lindex $arrivals 0 0] <= $reset_tree_skew_target} {
        continue
      }
      set cell [lindex $arrivals end 1]
      while {$cell ne [lindex $levels 0 0]} {
        lassign [reset_cell_size $cell] cells size
        if {$size + 1 < [llength $cells] && $cell ni $held} {
          set_reset_cell_size $cell [expr {$size + 1}]
          set moved 1
          break
        }
        set cell [reset_cell_parent $cell]
      }
      if {$cell ne [lindex $levels 0 0]} {
        continue
      }
      set cell [lindex $arrivals 0 1]
      while {$cell ne [lindex $levels 0 0]} {
        lassign [reset_cell_size $cell] cells size
        if {$size > 0 && $cell ni $held} {
          set_reset_cell_size $cell [expr {$size - 1}]
          lappend shrunk $cell $size
          set moved 1
          break
        }
        set cell [reset_cell_parent $cell]
      }
      if {$cell eq [lindex $levels 0 0]} {
        dict unset trees $label
        dict set settled $label $tree
      }
    }
    if {!$moved} {
      break
    }
  }
  set trees [dict merge $trees $settled]

  # sites and marks
  # The cells are set on free sites with their final sizes, so that none overlaps another.
  set reach [expr {int($reset_tree_reach * $dbu)}]
  dict for {label tree} $trees {
    lassign $tree root levels
    set last [expr {[llength $levels] - 1}]
    [$root getNet] setDoNotTouch 1
    for {set level 0} {$level <= $last} {incr level} {
      foreach cell [lindex $levels $level] {
        lassign [$cell getLocation] x y
        set_on_free_site $cell $x $y $reach
        $cell setDoNotTouch 1
        if {$level < $last} {
          [[output_iterm $cell] getNet] setDoNotTouch 1
        }
      }
    }
  }

  # summary
  estimate_parasitics -placement
  dict for {label tree} $trees {
    lassign $tree root levels
    set counts [lmap level $levels { llength $level }]
    set cells [lmap level $levels { join [lsort -unique [lmap cell $level { regsub {^.*__} [[$cell getMaster] getName] {} }]] / }]
    set leaf_loads [lmap cell [lindex $levels end] { expr {[llength [lindex [reset_tree_loads [[output_iterm $cell] getNet]] 0]] / 2} }]
    puts [format "reset_trees: %-9s %4d pins from %s, %d levels of %s cells (%s), leaves of %d to %d pins, worst slew %.3f ns" \
      $label [tcl::mathop::+ {*}$leaf_loads] [[$root getInst] getName] [llength $levels] [join $counts ", "] [join $cells ", "] \
      [tcl::mathfunc::min {*}$leaf_loads] [tcl::mathfunc::max {*}$leaf_loads] \
      [tcl::mathfunc::max {*}[lmap level $levels { worst_reset_slew $level }]]]
  }
}
