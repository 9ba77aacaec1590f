# Spare cells' check of the revision

# Write each spare cell's master, place, orientation, status and connections, one a line
proc write_spare_record {path} {
  set block [ord::get_db_block]
  set handle [open $path w]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set line [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend line [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    puts $handle $line
  }
  close $handle
}

# Compare the spare cells with the base's record and return a summary line. Every spare keeps its
# master, place, orientation and status. Only the patch's spares, listed in the used file, may have
# other connections; every other spare keeps the base's. The check stops on any fault.
proc check_eco_spares {label record_path used_path} {
  set block [ord::get_db_block]
  set handle [open $used_path]
  gets $handle
  set used {}
  while {[gets $handle line] >= 0} {
    dict set used [lindex [split $line \t] 1] 1
  }
  close $handle
  set handle [open $record_path]
  set base [split [string trim [read $handle]] \n]
  close $handle
  set faults {}
  set names {}
  set connected 0
  foreach line $base {
    lassign $line name master x y orient status
    set inst [$block findInst $name]
    dict set names $name 1
    if {$inst eq "NULL"} {
      lappend faults "$name removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name resized from $master to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name moved from ($x, $y) $orient to ([join [$inst getLocation] {, }]) [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne $status} {
      lappend faults "$name changed from $status to [$inst getPlacementStatus]"
    }
    set now {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend now [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    if {$now ne [lrange $line 6 end]} {
      if {[dict exists $used $name]} {
        incr connected
      } else {
        lappend faults "$name connected otherwise: [lrange $line 6 end] became $now"
      }
    } elseif {[dict exists $used $name]} {
      lappend faults "$name of the patch is not connected"
    }
  }
  dict for {name flag} $used {
    if {![dict exists $names $name]} {
      lappend faults "$name of the patch is no spare of the base"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $names [$inst getName]]} {
      lappend faults "[$inst getName] added"
    }
  }
  foreach fault $faults {
    puts "spares: $label fault: $fault"
  }
  if {[llength $faults]} {
    error "spares: $label: [llength $faults] faults against the base's spare cells"
  }
  return [format "spares: %-7s %d spares as in the base, %d of the %d patch spares connected" \
    $label [expr {[llength $base] - $connected}] $connected [dict size $used]]
}
