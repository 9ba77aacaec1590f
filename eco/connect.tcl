# Release 1.3 patch on the spare cells

source flow/settings.tcl
source flow/regions.tcl
set base $::env(BASE_DIR)
set build $::env(ECO_BUILD)
read_db $base/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Record every spare of the base for the spare check
source eco/spare_check.tcl
write_spare_record $build/spares_base.tsv

# Return the layers of a net's wire shapes and vias, each with its count
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr layers [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}

# Return the routing level of a layer, with a via at its top layer
proc layer_level {name} {
  set tech [[ord::get_db] getTech]
  set top [lindex [split $name -] end]
  return [[$tech findLayer $top] getRoutingLevel]
}

# read the patch
set handle [open $::env(ECO_PATCH)]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
set inputs [regexp -all -inline {input\s+(\w+)} $text]
set inputs [lmap {all name} $inputs { set name }]
set outputs [lmap {all name} [regexp -all -inline {output\s+(\w+)} $text] { set name }]
set gates {}
set constants {}
foreach {all master name body} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\w+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {all pin wire} [regexp -all -inline {\.(\w+)\((\w+)\)} $body] {
    dict set pins $pin $wire
  }
  foreach {all pin value} [regexp -all -inline {\.(\w+)\(1'b([01])\)} $body] {
    dict set constants $name $pin [expr {$value ? "high" : "low"}]
  }
  lappend gates [list $name $master $pins]
}
puts "eco: [llength $gates] gates, [llength $inputs] inputs and [llength $outputs] outputs in $::env(ECO_PATCH)"

# bind the ports
# Each input takes the first candidate net whose wiring lies on met3 and below. An output names the
# register pin that it drives.
set handle [open $::env(ECO_TAPS)]
gets $handle
set candidates {}
set drives {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] port net form signal match driver limit pins
  dict lappend candidates $port [list $net $form $signal $match]
  dict set drives $net [list $driver $limit $pins]
}
close $handle
set record [open $build/taps.tsv w]
puts $record "port\tnet\tlayers\tmatch"
set bound {}
set register_pins {}
foreach port $inputs {
  if {![dict exists $candidates $port]} {
    error "eco: no tap was found for input $port"
  }
  foreach candidate [dict get $candidates $port] {
    lassign $candidate name form signal match
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of input $port is not in the base"
    }
    set layers [wire_layers $net]
    set top [tcl::mathfunc::max 0 {*}[lmap layer [dict keys $layers] { layer_level $layer }]]
    puts "eco: $port candidate $name on $layers"
    if {$top <= [layer_level met3]} {
      dict set bound $port $net
      puts $record "$port\t$name\t$layers\t$signal, $match"
      break
    }
  }
  if {![dict exists $bound $port]} {
    error "eco: every candidate net of input $port has wiring above met3"
  }
}
foreach port $outputs {
  lassign [lindex [dict get $candidates $port] 0] pin form signal match
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: pin $pin of output $port is not in the base"
  }
  dict set register_pins $port $iterm
  puts $record "$port\t$pin\t\t$signal, $match"
}
close $record

# Return the point of an instance pin, in database units
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Return the points that a patch wire reaches outside the patch
proc wire_points {wire} {
  global bound register_pins
  if {[dict exists $bound $wire]} {
    return [lmap iterm [[dict get $bound $wire] getITerms] { pin_point $iterm }]
  }
  if {[dict exists $register_pins $wire]} {
    return [list [pin_point [dict get $register_pins $wire]]]
  }
  return {}
}

# wire budget of each tapped net
# A net may take as much wire as its driver can load within the slew margin, less the pins that
# stay on it, the new input pin and the wiring that it keeps. The budget is a distance from the
# net's nearest staying pin, so the routed length is taken as this much longer.
set wire_pf_per_um 0.00024
set new_pin_pf 0.0045
set detour 1.3
set budgets {}
set record [open $build/budgets.tsv w]
puts $record "port\tnet\tdriver\tlimit_pf\tpins_pf\tkept_um\tbudget_um"
dict for {port net} $bound {
  lassign [dict get $drives [$net getName]] driver limit pins
  set kept 0.0
  set split [expr {[lsearch -exact [lmap iterm [$net getITerms] { expr {$iterm in [dict values $register_pins]} }] 1] >= 0}]
  if {!$split && [$net getWire] ne "NULL"} {
    set kept [expr {[[$net getWire] getLength] / $dbu}]
  }
  set budget [expr {(($limit - $pins - $new_pin_pf) / $wire_pf_per_um - $kept) / $detour}]
  dict set budgets $port $budget
  puts $record [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $port [$net getName] $driver $limit $pins $kept $budget]
  puts [format "eco: %-20s %-10s %-28s %6.1f um of budget" $port [$net getName] $driver $budget]
}
close $record

# Return the points of a tapped net's pins that stay on it
proc staying_points {wire} {
  global bound register_pins
  set points {}
  foreach iterm [[dict get $bound $wire] getITerms] {
    if {$iterm ni [dict values $register_pins]} {
      lappend points [pin_point $iterm]
    }
  }
  return $points
}

# Return the distance from a point to the nearest of some points
proc nearest {x y points} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# free spares by type
# A spare is free while its output is open
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Drop a spare whose input pin's centre lies under a held met1 wire that cannot be routed again, because
# its net also has wiring above met3 or is a clock. The router finds no access to such a pin.
set bucket [expr {round(10.0 * $dbu)}]
set input_boxes {}
dict for {master insts} $free {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
        continue
      }
      lassign [pin_point $iterm] x y
      dict lappend input_boxes "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $x $y $inst [[$iterm getMTerm] getName]]
    }
  }
}
set blocked {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [string match spare_* [$net getName]]} {
    continue
  }
  set layers [wire_layers $net]
  set top [tcl::mathfunc::max 0 {*}[lmap layer [dict keys $layers] { layer_level $layer }]]
  set clock [expr {[llength [lsearch -all -inline -glob [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK*]] > 0}]
  if {$top <= [layer_level met3] && !$clock} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} {
      continue
    }
    for {set gx [expr {[$shape xMin] / $bucket - 1}]} {$gx <= [$shape xMax] / $bucket} {incr gx} {
      for {set gy [expr {[$shape yMin] / $bucket - 1}]} {$gy <= [$shape yMax] / $bucket} {incr gy} {
        if {![dict exists $input_boxes $gx,$gy]} {
          continue
        }
        foreach entry [dict get $input_boxes $gx,$gy] {
          lassign $entry x y inst pin
          if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
            dict set blocked $inst "$pin under [$net getName]"
          }
        }
      }
    }
  }
}
dict for {inst reason} $blocked {
  puts "eco: [$inst getName] left out, pin $reason"
  set master [[$inst getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
}

# first estimate of each gate's place
set estimates {}
foreach gate $gates {
  lassign $gate name master pins
  set points [concat {*}[lmap wire [dict values $pins] { wire_points $wire }]]
  if {[llength $points]} {
    set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
    dict set estimates $name [list $x $y]
  }
}

# Place a gate that reaches no outside pin at the mean of its placed neighbours
for {set round 0} {$round < 4} {incr round} {
  foreach gate $gates {
    lassign $gate name master pins
    if {[dict exists $estimates $name]} {
      continue
    }
    set points {}
    foreach other $gates {
      lassign $other other_name other_master other_pins
      set shared [lmap wire [dict values $other_pins] { expr {$wire in [dict values $pins]} }]
      if {$other_name ne $name && [dict exists $estimates $other_name] && 1 in $shared} {
        lappend points [dict get $estimates $other_name]
      }
    }
    if {[llength $points]} {
      dict set estimates $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    }
  }
}

# wire budget of each spare output
# A spare output may take as much wire as its master can load within the same slew margin, less
# the input pins on its net, and like a tapped net's budget it is a straight distance. A register
# D pin counts as a spare input. Its detour is the largest measured in the spare's group.
set handle [open $::env(ECO_DRIVE)]
gets $handle
set drive_limits {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] drive_master drive_pin limit input
  dict set drive_limits $drive_master [list $drive_pin $limit $input]
}
close $handle
set output_budgets {}
set record [open $build/output_budgets.tsv w]
puts $record "wire\tdriver\tmaster\tlimit_pf\tpins_pf\tbudget_um"
foreach gate $gates {
  lassign $gate name master pins
  if {![dict exists $drive_limits $master]} {
    error "eco: no load limit for $master of $name"
  }
  lassign [dict get $drive_limits $master] drive_pin limit input
  set wire [dict get $pins $drive_pin]
  set loads [expr {[dict exists $register_pins $wire] ? 1 : 0}]
  foreach other $gates {
    lassign $other other_name other_master other_pins
    dict for {pin other_wire} $other_pins {
      if {$other_wire eq $wire && $pin ne [lindex [dict get $drive_limits $other_master] 0]} {
        incr loads
      }
    }
  }
  set budget [expr {($limit - $loads * $new_pin_pf) / $wire_pf_per_um / $detour}]
  dict set output_budgets $wire [list $name $budget]
  puts $record [format "%s\t%s\t%s\t%s\t%.4f\t%.1f" $wire $name [regsub {^.*__} $master {}] $limit [expr {$loads * $new_pin_pf}] $budget]
}
close $record

# Return the half perimeter of the box around some points
proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# choose spares
# Gates take their spares in order of their tightest input budget, then in the patch's order. A
# gate takes the free spare of its type with the least sum of distances to the pins that it
# connects: the nearest pin of each tapped net, the register pin, and the other patch gates on its
# wires, at their chosen spare or else at their first estimate. A spare beyond the budget of a
# tapped input is taken only where no spare of the type lies within it; next, one beyond its own
# output's budget, since a tapped net's weak driver is fixed and a patch net's span rests partly
# on estimates. Where an earlier pass
# routed a tapped net into a group, its measured detour stands in for the assumed one. The patch
# places each weak net's first load next to its driver, so gates may share a group.
set group_penalty 0
set order {}
foreach gate $gates {
  lassign $gate name master pins
  set tightest 1e9
  foreach wire [dict values $pins] {
    if {[dict exists $budgets $wire]} {
      set tightest [expr {min($tightest, [dict get $budgets $wire])}]
    }
  }
  lappend order [list $tightest [llength $order] $gate]
}

# Take the routed detours measured in earlier passes, by net and spare group
set measured {}
if {[info exists ::env(ECO_DETOURS)] && [file exists $::env(ECO_DETOURS)]} {
  set handle [open $::env(ECO_DETOURS)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] net group spare straight routed allowance factor
    dict set measured $net,$group $factor
    puts "eco: $net measured x$factor into group $group"
  }
  close $handle
}

set group_use {}
set chosen {}
foreach entry [lsort -real -index 0 [lsort -integer -index 1 $order]] {
  set gate [lindex $entry 2]
  lassign $gate name master pins
  set targets {}
  set limits {}
  set spans {}
  foreach wire [dict values $pins] {
    set points [wire_points $wire]
    if {[dict exists $budgets $wire]} {
      lappend limits [list [dict get $budgets $wire] [staying_points $wire] $wire]
    }
    foreach other $gates {
      lassign $other other_name other_master other_pins
      if {$other_name eq $name || $wire ni [dict values $other_pins]} {
        continue
      }
      if {[dict exists $chosen $other_name]} {
        set box [[dict get $chosen $other_name] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[dict exists $estimates $other_name]} {
        lappend points [dict get $estimates $other_name]
      }
    }
    if {[llength $points]} {
      lappend targets $points
    }
    if {[dict exists $output_budgets $wire]} {
      set ends [expr {[dict exists $register_pins $wire] ? [wire_points $wire] : {}}]
      foreach other $gates {
        lassign $other other_name other_master other_pins
        if {$other_name eq $name || $wire ni [dict values $other_pins]} {
          continue
        }
        if {[dict exists $chosen $other_name]} {
          set box [[dict get $chosen $other_name] getBBox]
          lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[dict exists $estimates $other_name]} {
          lappend ends [dict get $estimates $other_name]
        }
      }
      if {[llength $ends]} {
        lappend spans [list [lindex [dict get $output_budgets $wire] 1] $ends]
      }
    }
  }
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "eco: no free spare $master is left for $name"
  }
  set best ""
  foreach inst [dict get $free $master] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cost [tcl::mathop::+ 0 {*}[lmap points $targets { nearest $x $y $points }]]
    regexp {^spare_([0-9]+)_} [$inst getName] all group
    if {[dict exists $group_use $group]} {
      incr cost [expr {[dict get $group_use $group] * $group_penalty}]
    }
    set over 0.0
    foreach limit $limits {
      lassign $limit budget points wire
      set factor $detour
      set measure "[[dict get $bound $wire] getName],$group"
      if {[dict exists $measured $measure]} {
        set factor [dict get $measured $measure]
      }
      set over [expr {max($over, [nearest $x $y $points] / $dbu * $factor / $detour - $budget)}]
    }
    set area_factor $detour
    dict for {measure factor} $measured {
      if {[lindex [split $measure ,] 1] eq $group} {
        set area_factor [expr {max($area_factor, $factor)}]
      }
    }
    set span_over 0.0
    foreach span $spans {
      lassign $span budget ends
      set span_over [expr {max($span_over, [half_perimeter [list [list $x $y] {*}$ends]] / $dbu * $area_factor / $detour - $budget)}]
    }
    set key [list [expr {max($over, 0.0)}] [expr {max($span_over, 0.0)}] $cost]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])
        || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] == [lindex $best 1] && $cost < [lindex $best 2])} {
      set best [list {*}$key $inst]
    }
  }
  lassign $best over span_over cost inst
  regexp {^spare_([0-9]+)_} [$inst getName] all group
  dict incr group_use $group
  dict set chosen $name $inst
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  set note [expr {$over > 0 ? [format "  %.0f um over the budget of its input" $over] : ""}]
  if {$span_over > 0} {
    append note [format "  %.0f um over the budget of its output" $span_over]
  }
  puts [format "eco: %-22s %-8s %-18s %8.1f um to its pins and for its group%s" $name [regsub {^.*__} $master {}] [$inst getName] [expr {$cost / $dbu}] $note]
}

# connect the patch
# A used spare's inputs leave the tie net of its group, and each register D pin leaves its old D
# net, so the wiring of those nets is redone, as that of the new nets is made. A tapped net only
# gains a pin and keeps its wiring, from which the router reaches the new pin.
set changed {}
set unrouted {}
set made {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  dict for {pin wire} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set changed [$old getName] $old
      dict set unrouted [$old getName] $old
      $iterm disconnect
    }
    if {[dict exists $bound $wire]} {
      set net [dict get $bound $wire]
    } elseif {[dict exists $made $wire]} {
      set net [dict get $made $wire]
    } else {
      set net [odb::dbNet_create $block eco_$wire]
      dict set made $wire $net
    }
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  $inst setDoNotTouch 1
}

# tie the constant inputs
# A constant input goes to its own group's tie net of that level, so a NAND2 with one input tied
# high serves as an inverter.
dict for {name levels} $constants {
  set inst [dict get $chosen $name]
  regexp {^(spare_[0-9]+)_} [$inst getName] all group
  dict for {pin level} $levels {
    set iterm [$inst findITerm $pin]
    set tie [$block findNet ${group}_$level]
    if {$tie eq "NULL"} {
      error "eco: $name pin $pin needs ${group}_$level, which the base lacks"
    }
    set old [$iterm getNet]
    if {$old ne $tie} {
      $inst setDoNotTouch 0
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] $old
        dict set unrouted [$old getName] $old
        $iterm disconnect
      }
      $tie setDoNotTouch 0
      $iterm connect $tie
      dict set changed [$tie getName] $tie
      dict set unrouted [$tie getName] $tie
      $inst setDoNotTouch 1
    }
  }
}
dict for {port iterm} $register_pins {
  set old [$iterm getNet]
  dict set changed [$old getName] $old
  dict set unrouted [$old getName] $old
  $iterm disconnect
  $iterm connect [dict get $made $port]
}

# free the used spares' pins
# A held met1 wire of another net that passes over a used spare's pin leaves the router no access
# to it, and it then shorts the patch net to that wire or to the group's tie net. Such a neighbour
# is routed again with the patch, if its wiring lies on met3 and below and it is no clock.
set clearance [expr {round(0.3 * $dbu)}]
set pin_boxes {}
dict for {name inst} $chosen {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set neighbours {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} {
      continue
    }
    foreach box $pin_boxes {
      lassign $box x0 y0 x1 y1 pin
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        dict set neighbours [$net getName] $pin
      }
    }
  }
}
set record [open $build/neighbours.tsv w]
puts $record "net\tpin\tlayers\trouted"
dict for {name pin} $neighbours {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  set top [tcl::mathfunc::max 0 {*}[lmap layer [dict keys $layers] { layer_level $layer }]]
  set clock [expr {[llength [lsearch -all -inline -glob [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK*]] > 0}]
  set routed [expr {$top <= [layer_level met3] && !$clock}]
  puts $record "$name\t$pin\t$layers\t$routed"
  puts "eco: neighbour $name over $pin on $layers[expr {$routed ? ", routed again" : ", held"}]"
  if {$routed} {
    $net setDoNotTouch 0
    dict set changed $name $net
    dict set unrouted $name $net
  }
}
close $record

# Keep the tie nets from every repair again
dict for {name net} $changed {
  if {[regexp {^spare_[0-9]+_(low|high)$} $name]} {
    $net setDoNotTouch 1
  }
}

# spare record
set handle [open $build/spares_used.tsv w]
puts $handle "gate\tspare\tgroup\tmaster\tx\ty"
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  regexp {^spare_([0-9]+)_} [$inst getName] all group
  puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name [$inst getName] $group $master [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $handle

# free spares left, by type and by region
set handle [open $build/spares_left.tsv w]
puts $handle "master\tregion\tfree"
set regions [region_boxes]
dict for {master insts} $free {
  set counts {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set where core
    dict for {region_name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
        set where $region_name
      }
    }
    dict incr counts $where
  }
  dict for {where count} $counts {
    puts $handle "[regsub {^.*__} $master {}]\t$where\t$count"
  }
}
close $handle

# unroute the nets that lost a pin
# Each changed net's wire length in the base is kept for the record.
set handle [open $build/eco_nets.txt w]
set lengths [open $build/eco_nets_base.tsv w]
dict for {name net} $changed {
  set wire [$net getWire]
  puts $lengths "$name\t[format %.1f [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}]]"
  if {[dict exists $unrouted $name]} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
close $lengths
puts "eco: [dict size $changed] nets to route, [dict size $made] of them new and [dict size $unrouted] unrouted"

# Tapped nets that lost their base pin hang on weak base drivers, so they are routed first and
# alone, with every other net held; the rest of the patch is routed around them afterwards.
set first {}
dict for {port net} $bound {
  if {[dict exists $unrouted [$net getName]]} {
    lappend first [$net getName]
  }
}
set handle [open $build/eco_nets_first.txt w]
set rest [open $build/eco_nets_rest.txt w]
dict for {name net} $changed {
  puts [expr {$name in $first ? $handle : $rest}] $name
}
close $handle
close $rest
puts "eco: [llength $first] tapped nets routed first: $first"

# Note what DEF does not carry: FIRM and LOCKED places and dont_touch marks
set handle [open $build/patched_marks.txt w]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIXED} || [$inst isDoNotTouch]} {
    puts $handle "inst [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net [$net getName]"
  }
}
close $handle

write_db $build/patched.odb
write_def $build/patched.def
write_verilog $build/patched.v
