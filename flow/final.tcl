# Guapore-QEC fill and final views

source flow/settings.tcl
source tools/layout.tcl
source flow/libraries.tcl
source flow/regions.tcl

set build $::env(BUILD_DIR)
read_db $build/eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]

# regional densities
set regions [report_regions final]

# fill
# Fill cells go into every free site. Any that the router's check finds at fault are taken out
# again, and the check must then be clean.
filler_placement $fill_cells
global_connect
check_routes $build/final_drc.rpt
set handle [open $build/final_drc.rpt]
set markers [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $handle]]
close $handle
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set removed 0
foreach {all x0 y0 x1 y1} $markers {
  foreach inst [$block getInsts] {
    if {![string match "*__fill_*" [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= $x1 * $dbu && $x0 * $dbu <= [$box xMax] && [$box yMin] <= $y1 * $dbu && $y0 * $dbu <= [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
if {[llength $markers]} {
  check_routes $build/final_drc.rpt
  set handle [open $build/final_drc.rpt]
  set left [regexp -all {violation type} [read $handle]]
  close $handle
  if {$left} {
    error "final: $left violations are left with $removed fill cells taken out, see $build/final_drc.rpt"
  }
}
puts "final: [expr {[llength $markers] / 5}] markers after fill, $removed fill cells taken out"

source flow/spare_check.tcl
puts [check_spares final]

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted wires
read_parasitics final
report_stage final

# constant nets
# Sign-off holds the nets that case analysis makes constant to the slew limits as well, which the
# stage report leaves out, so the scan enable and mode trees are judged with it lifted.
foreach mode {func scan_shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
}
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $build/final_constant_nets.rpt $electrical
set line "final: [regexp -all {VIOLATED} $electrical] pins over a limit with the scan ports free"
puts $line
set handle [open $build/final_summary.txt a]
puts $handle $line
close $handle
read_constraints

# SRAM pins
# The 40 ps limit at the address and mask pins is in the SRAMs' own slew thresholds (10 to 90%),
# to which the timer converts the cells' slews.
set worst {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^(addr|wmask)[0-9]} [[$iterm getMTerm] getName]]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend worst [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
set worst [lsort -real -decreasing -index 0 $worst]
set over 0
foreach entry $worst {
  if {[lindex $entry 0] > 0.040} {
    incr over
  }
}
set line [format "final: sram pins worst slew %.3f ns at %s, %d of %d over 0.040 ns" \
  {*}[lindex $worst 0] $over [llength $worst]]
puts $line
set handle [open $build/final_summary.txt a]
puts $handle [join [concat $regions [list $line]] \n]
close $handle
