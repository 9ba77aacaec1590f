# Scan chain stitching

# Each chain stays in one clock domain, found by tracing the clock pins back to the ports, and
# holds at most $scan_chain_limit flops. The chains of a domain take it in vertical strips, and
# each strip is walked in rows of $scan_row_height, turning at each end. Falling-edge flops go last
# in their chain, and no chain ends on a synchronizer's first stage.
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Return the scan ports of one kind, by index
proc scan_ports {name} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  return [lmap port [lsort -integer -index 0 $ports] { lindex $port 1 }]
}
set scan_inputs [scan_ports scan_in]
set scan_outputs [scan_ports scan_out]
if {[llength $scan_inputs] != [llength $scan_outputs] || ![llength $scan_inputs]} {
  error "scan_stitch: [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan outputs"
}

# Return the clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "scan_stitch: no clock port reaches [$inst getName]"
}

# flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict lappend domains [clock_port $inst] $inst
  }
}
set domains [dict create {*}[concat {*}[lsort -index 0 [lmap {clock flops} $domains { list $clock $flops }]]]]

# chains by domain
set chain_counts {}
dict for {clock flops} $domains {
  dict set chain_counts $clock [expr {int(ceil([llength $flops] / double($scan_chain_limit)))}]
}
while {[tcl::mathop::+ {*}[dict values $chain_counts]] < [llength $scan_inputs]} {
  set longest ""
  dict for {clock count} $chain_counts {
    set length [expr {[llength [dict get $domains $clock]] / double($count)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
}
if {[tcl::mathop::+ {*}[dict values $chain_counts]] > [llength $scan_inputs]} {
  error "scan_stitch: the domains need more chains than the [llength $scan_inputs] scan ports"
}

# Return the centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $chain_counts $clock]
  set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set walk {}
    foreach entry [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {
      set inst [lindex $entry 0]
      lassign [centre $inst] x y
      set band [expr {int($y / $scan_row_height)}]
      set falling [regexp {sdf[a-z]*n_} [[$inst getMaster] getName]]
      lappend walk [list $inst $falling $band [expr {$band % 2 ? -$x : $x}]]
    }
    set walk [lsort -real -index 3 $walk]
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]
    set order [lmap entry $walk { lindex $entry 0 }]
    set last [llength $order]
    while {$last > 1 && [string match "*stage0*" [[lindex $order $last-1] getName]]} {
      incr last -1
    }
    if {$last < [llength $order]} {
      set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]
    }
    lappend chains [list $clock $order]
  }
}

# connections
# Each scan output is gated with scan_mode, so that outside test it reads 0 as the RTL's does and
# never shows a flop that holds no reset value.
set loose {}
set report {}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set chain_index 0
foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs {
  lassign $chain clock order
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $from
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $from
    set from [pin_net $inst Q]
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
  [$gate findITerm X] connect $gated
  lassign [[lindex $order end] getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr chain_index
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated
  if {$old ne "NULL"} {
    lappend loose $old
  }
  lappend report [format "%s %s %d %s %s" [$scan_in getName] $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  foreach inst $order {
    lappend report "  [$inst getName]"
  }
}

# Remove the cells that only drove the scan outputs before, and their nets
set loose [lmap net $loose { $net getName }]
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend loose [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

set handle [open $build/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
foreach chain $chains scan_in $scan_inputs {
  puts "scan_stitch: [$scan_in getName] [lindex $chain 0] [llength [lindex $chain 1]] flops"
}
