# Pin placement

# Return the bits of a port, most significant first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] { lindex $bit 1 }]
}

# Return the track of a pin layer nearest to a coordinate along the edge
proc on_track {layer coordinate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set pattern [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  return [expr {($origin + round(($coordinate * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
}

# Place pins in a row along one edge, centred at a coordinate along it; west and east rows run
# from north to south, the others from west to east
proc place_row {ports edge centre pitch} {
  global horizontal_pin_layer vertical_pin_layer die_width die_height pin_depth
  set pins [concat {*}[lmap port $ports { port_bits $port }]]
  set layer [expr {$edge in {S N} ? $vertical_pin_layer : $horizontal_pin_layer}]
  set start [on_track $layer [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]]
  set centre [on_track $layer $centre]
  foreach pin $pins {
    switch $edge {
      S { set location [list $start [expr {$pin_depth / 2.0}]] }
      N { set location [list $start [expr {$die_height - $pin_depth / 2.0}]] }
      W { set location [list [expr {$pin_depth / 2.0}] [expr {2 * $centre - $start}]] }
      E { set location [list [expr {$die_width - $pin_depth / 2.0}] [expr {2 * $centre - $start}]] }
    }
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set size [expr {$edge in {S N} ? [list $width $pin_depth] : [list $pin_depth $width]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set start [expr {$start + $pitch}]
  }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# south
# Each receiver's bus and trim code lie under its own frame buffer, in the AFE's order; the ADC
# clock and valid sit in the middle channel.
foreach x $frame_buffer_x receiver {0 1 2 3} {
  set ports [lmap port $receiver_pins { string cat $port $receiver }]
  place_row $ports S [expr {$x + $frame_buffer_width / 2.0}] $south_pin_pitch
}
set middle [expr {[llength $frame_buffer_x] / 2}]
set middle_channel [expr {([lindex $frame_buffer_x [expr {$middle - 1}]] + $frame_buffer_width + [lindex $frame_buffer_x $middle]) / 2.0}]
place_row $centre_pins S $middle_channel $south_pin_pitch

# west
# The clocks and the ramp strobes face the ramp control beside the table.
place_row $west_pins W [expr {$table_y + $table_height / 2.0}] $side_pin_pitch

# north
# The ring and its clock enter between the estimators, over the ring segment.
set north_count [llength [concat {*}[lmap port $north_pins { port_bits $port }]]]
set room [expr {($ring_gap_x1 - $ring_gap_x0 - 2 * $macro_halo) / $north_count}]
set track [expr {[[[[ord::get_db] getTech] findLayer $vertical_pin_layer] getPitch] / double($dbu)}]
set pitch [expr {min($north_pin_pitch, floor($room / $track) * $track)}]
place_row $north_pins N [expr {($ring_gap_x0 + $ring_gap_x1) / 2.0}] $pitch

# east
place_row $east_pins E [expr {$frame_buffer_y + $frame_buffer_height / 2.0}] $side_pin_pitch

# Stop on a port that no row placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
