# Power grid

# supply nets
add_global_connection -net $supply_net -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Return the met4 supply stripes of the rotated macros as {net bottom top}, in microns
proc rotated_stripes {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stripes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "met4"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          if {[$rect dx] > [$rect dy]} {
            lappend stripes [list [[$iterm getNet] getName] [expr {[$rect yMin] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
          }
        }
      }
    }
  }
  return [lsort -unique -real -index 1 $stripes]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 2.0}]

# met5 straps
# A rotated SRAM's met4 supply stripes run parallel to met5, so a strap is laid exactly over each
# stripe, at its own width. Stripes of the two nets that lie close together are laid as one pair,
# because the grid builder drops a lone strap that close to another. Pairs at the regular pitch
# fill the rest, clear of those.
set stripes [rotated_stripes]
set exact {}
for {set index 0} {$index < [llength $stripes]} {incr index} {
  lassign [lindex $stripes $index] net bottom top
  set next [lindex $stripes [expr {$index + 1}]]
  if {[llength $next] && [lindex $next 0] ne $net && [lindex $next 1] - $top < $met5_strap_clearance} {
    lappend exact [list $net [expr {$top - $bottom}] [expr {[lindex $next 1] - $top}] $bottom [lindex $next 2]]
    incr index
  } else {
    lappend exact [list $net [expr {$top - $bottom}] 0 $bottom $top]
  }
}
set regular {}
set pair_height [expr {2 * $met5_strap_width + $met5_strap_spacing}]
for {set y [expr {$core_y0 + $met5_strap_pitch / 2.0}]} {$y + $pair_height < $core_y1} {set y [expr {$y + $met5_strap_pitch}]} {
  set clear 1
  foreach strap $exact {
    lassign $strap net width spacing bottom top
    if {$y < $top + $met5_strap_clearance && $y + $pair_height > $bottom - $met5_strap_clearance} {
      set clear 0
    }
  }
  if {$clear} {
    lappend regular [list $ground_net $met5_strap_width $met5_strap_spacing $y [expr {$y + $pair_height}]]
  }
}
foreach strap [concat $exact $regular] {
  lassign $strap net width spacing bottom top
  # Offsets count to the centre line of the first strap
  set offset [expr {$bottom + $width / 2.0 - $core_y0}]
  if {$spacing > 0} {
    add_pdn_stripe -grid core -layer met5 -width $width -spacing $spacing -offset $offset \
      -pitch $met5_strap_pitch -number_of_straps 1 -starts_with [expr {$net eq $supply_net ? "POWER" : "GROUND"}]
  } else {
    add_pdn_stripe -grid core -layer met5 -nets $net -width $width -offset $offset \
      -pitch $met5_strap_pitch -number_of_straps 1
  }
}
puts "power_grid: [llength $stripes] met5 straps over rotated SRAM stripes, [expr {2 * [llength $regular]}] at the regular pitch"

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# The macros join the grid where met5 straps cross or cover their met4 stripes; core straps keep
# out of their halos.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
