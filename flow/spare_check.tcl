# Spare cells' check

# Placement and every later stage end with this check, before they write their database, so that
# no sizing, buffering, repair, routing or fill step can resize, unfix or untie a spare cell unseen.

# Return a summary line of the spare cells in the design, by master, and stop if one has been
# resized, is no longer fixed or has an input that no spare tie cell holds
proc check_spares {label} {
  global spare_cells
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set counts {}
  set area 0.0
  set faults 0
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match *_tie [$inst getName]]} {
      incr ties
      continue
    }
    dict incr counts [regsub {^.*__} [$master getName] {}]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$inst getPlacementStatus] ne "FIRM" || [$master getName] ni $spare_cells} {
      incr faults
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [[$iterm getNet] getName]])} {
        incr faults
      }
    }
  }
  if {$faults} {
    error "spares: $faults faults, each a spare cell resized or not fixed, or an input that no spare tie cell holds"
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  return [format "spares: %-7s %d cells (%s) of %.0f um2 and %d tie cells" \
    $label $total [join [lmap {name count} $counts { list $count $name }] ", "] $area $ties]
}
