# Macro placement

# Return the SRAM inside a wrapper instance
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_sram" [$inst getName]]} {
      return $inst
    }
  }
  error "macros: no SRAM inside $wrapper"
}

# Return the side of the instance (N, S, E or W) that the pins of one SRAM port face
proc port_side {inst port} {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2.0}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2.0}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set pattern [format {^[a-z]+%s(\[[0-9]+\])?$} $port]
  foreach iterm [$inst getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + (([$pin xMin] + [$pin xMax]) / 2.0 - $centre_x) / $half_width}]
    set sum_y [expr {$sum_y + (([$pin yMin] + [$pin yMax]) / 2.0 - $centre_y) / $half_height}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "E" : "W"}]
  }
  return [expr {$y > 0 ? "N" : "S"}]
}

# Return the first orientation among candidates that turns the port to the side
proc orient_for {inst port side candidates} {
  foreach orient $candidates {
    $inst setOrient $orient
    if {[port_side $inst $port] eq $side} {
      return $orient
    }
  }
  error "macros: no orientation of [$inst getName] among $candidates turns port $port to $side"
}

# Return how many address and mask pins of an instance face one side
proc pins_facing {inst side} {
  set count 0
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr|wmask)[0-9]} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [dict create W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    if {[lindex [lsort -stride 2 -index 1 -integer $gaps] 0] eq $side} {
      incr count
    }
  }
  return $count
}

# Place a macro with its lower left corner at x y in microns
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# frame buffers
# Turned on their side, the four stand in one row above the south strip. Their supply stripes are
# symmetric, so they lie at the same heights in every orientation.
set frame_buffer_insts [lmap wrapper $frame_buffers { find_macro $wrapper }]
set first [lindex $frame_buffer_insts 0]
set frame_buffer_width [expr {[[$first getMaster] getHeight] / double($dbu)}]
set frame_buffer_height [expr {[[$first getMaster] getWidth] / double($dbu)}]
set channel_width [expr {($core_width - [llength $frame_buffers] * $frame_buffer_width) / ([llength $frame_buffers] + 1)}]
if {$channel_width < 2 * $macro_halo + 20.0} {
  error "macros: channels of [format %.1f $channel_width] um between the frame buffers are too narrow"
}
set frame_buffer_y [expr {$core_y0 + [snap $south_strip $row_height]}]
set frame_buffer_x {}
foreach inst $frame_buffer_insts side $frame_buffer_write_side {
  # Mirror every second one, so that a pair's write ports face each other at the same heights
  set index [llength $frame_buffer_x]
  set candidates [expr {$index % 2 == 0 ? {R90 R270} : {MXR90 MYR90}}]
  set orient [orient_for $inst 0 $side $candidates]
  set x [expr {$core_x0 + [snap [expr {$channel_width * ($index + 1) + $frame_buffer_width * $index}] $site_width]}]
  place_at $inst $x $frame_buffer_y $orient
  lappend frame_buffer_x $x
}

# table
# The table stands near the north edge, one channel in from the west edge, with its read port
# (clk_ramp) turned west to the ramp control and its write port east to the fit. Of the two
# orientations that do so, the one with fewer address pins on its north side is taken, and a
# strip above it leaves room for their drivers.
set table_inst [find_macro $table_memory]
set table_orient ""
foreach orient {R90 R270 MXR90 MYR90} {
  $table_inst setOrient $orient
  if {[port_side $table_inst 1] ne $table_read_side} {
    continue
  }
  if {$table_orient eq "" || [pins_facing $table_inst N] < $facing_north} {
    set table_orient $orient
    set facing_north [pins_facing $table_inst N]
  }
}
if {$table_orient eq ""} {
  error "macros: no orientation turns the read port of $table_memory $table_read_side"
}
set table_width [expr {[[$table_inst getMaster] getHeight] / double($dbu)}]
set table_height [expr {[[$table_inst getMaster] getWidth] / double($dbu)}]
set table_x [expr {$core_x0 + [snap $channel_width $site_width]}]
set table_y [expr {$core_y1 - [snap [expr {$table_height + $table_north_gap}] $row_height]}]
if {$table_y + $table_height + $table_north_gap > $core_y1} {
  set table_y [expr {$table_y - $row_height}]
}
place_at $table_inst $table_x $table_y $table_orient

# estimators
# Both stand against the north edge with port 0 facing south; the ring segment sits in the gap
# between them, and the second one closes the east end.
set estimator_insts [lmap wrapper $estimators { find_macro $wrapper }]
set estimator_width [expr {[[[lindex $estimator_insts 0] getMaster] getWidth] / double($dbu)}]
set estimator_height [expr {[[[lindex $estimator_insts 0] getMaster] getHeight] / double($dbu)}]
set estimator_y [expr {$core_y1 - [snap $estimator_height $row_height]}]
if {$estimator_y + $estimator_height > $core_y1} {
  set estimator_y [expr {$estimator_y - $row_height}]
}
set estimator_x [list \
  [expr {$table_x + [snap [expr {$table_width + $channel_width}] $site_width]}] \
  [expr {$core_x0 + floor(($core_width - $estimator_width) / $site_width) * $site_width}]]
foreach inst $estimator_insts x $estimator_x {
  place_at $inst $x $estimator_y [orient_for $inst 0 S {R0 MY}]
}
set ring_gap_x0 [expr {[lindex $estimator_x 0] + $estimator_width}]
set ring_gap_x1 [lindex $estimator_x 1]
if {$ring_gap_x1 - $ring_gap_x0 < 2 * $macro_halo + 20.0} {
  error "macros: the gap between the estimators is too narrow for the ring segment"
}

foreach inst [concat $frame_buffer_insts $table_inst $estimator_insts] {
  set box [$inst getBBox]
  puts [format "macros: %-18s %-6s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "macros: channels %.2f um wide, ring gap %.2f um" $channel_width [expr {$ring_gap_x1 - $ring_gap_x0}]]
