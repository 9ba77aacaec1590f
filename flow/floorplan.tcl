# Guapore-QEC floorplan

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan_cells.tcl

set build $::env(BUILD_DIR)
read_verilog $build/synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Round a length to a whole number of steps
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# core size
# The core holds the macros with their halos and the standard cells, flops counted as their scan
# twins, at the planned utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
    set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$macro_area + $cell_area / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
puts [format "floorplan: cells %.0f um2 with scan flops, macros with halos %.0f um2, 45%% gives a core of %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# The outline was fixed at RTL freeze; later netlists are laid out in it.
if {[llength $frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# macros
source flow/macros.tcl

# taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source flow/pins.tcl

# scan flops
source flow/scan_swap.tcl

# power grid
source flow/power_grid.tcl
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

# results
write_db $build/floorplan.odb
write_def $build/floorplan.def
