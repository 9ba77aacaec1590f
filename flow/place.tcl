# Guapore-QEC placement

source flow/settings.tcl
source tools/layout.tcl
source flow/libraries.tcl
source flow/regions.tcl

set build $::env(BUILD_DIR)
read_db $build/floorplan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Keep the padded cells one site clear of their neighbours
set_placement_padding -masters $padded_cells -left 1 -right 1

# first placement
global_placement -density $placement_density -random_seed $placement_seed
set summary [report_regions global]

# SRAM pin drivers
source flow/sram_pins.tcl

# tie cells
# Every load of a constant gets its own tie cell beside it, the SRAM pin drivers included, so that
# no constant crosses the die on a buffered net with slow edges.
repair_ties $tie_separation

# root clock gate
# The gate of the DSP clock stands next to its port, where the tree starts.
# Stopgap until the flow places the bank gates: only the root gate is set by its port.
set inst [$block findInst u_clock_reset.u_dsp_gate.u_icg]
if {$inst eq "NULL"} {
  error "place: no root clock gate u_clock_reset.u_dsp_gate.u_icg"
}
set port [lindex [[[$inst findITerm CLK] getNet] getBTerms] 0]
if {$port eq ""} {
  error "place: no port drives the clock of [$inst getName]"
}
set pin [$port getBBox]
set_on_free_site $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $reach
puts "place: [$inst getName] set next to [$port getName]"

# regional reset registers and spare cells
source flow/reset_registers.tcl
place_reset_registers
source flow/spares.tcl

# Let the registers gather round the fixed cells before the chains are stitched
global_placement -incremental -density $placement_density -random_seed $placement_seed

# scan chains
source flow/scan_stitch.tcl

# Read the constraints once the chains give the scan ports their clocks
read_sdc $::env(FUNC_SDC)

# second placement
# The chains changed the nets, so the placement is refined from where the cells stand.
global_placement -incremental -timing_driven -density $placement_density -random_seed $placement_seed
place_reset_registers

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
lappend summary {*}[report_regions placed]

# supplies
# The repair added cells, whose supply pins join the nets here.
global_connect
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# macros
# Every macro stays fixed inside the core, on the manufacturing grid and clear of the others.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    error "place: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: [$inst getName] is not inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: [$inst getName] is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "place: [$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# constraints
# An endpoint that nothing times, an output without a delay, a pin on two clocks or a loop stops
# the flow.
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks > $build/place_check_setup.rpt
set handle [open $build/place_check_setup.rpt]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  error "place: the constraints leave gaps, see $build/place_check_setup.rpt"
}

# timing
foreach group [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] asynchronous] {
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  lappend summary [format "timing: %-12s wns %7.3f ns  tns %9.3f ns  failing %d" $group $wns $tns [llength $ends]]
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $build/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

# Report the slew at the SRAMs' address and mask pins against their 40 ps limit, which the flow's
# copy of the views leaves out
set worst_slew 0.0
set worst_pin ""
foreach entry [sram_pin_drivers] {
  set pin [get_pins "[[lindex $entry 1] getName]/[[[lindex $entry 2] getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend summary [format "sram pins: worst slew %.3f ns at %s, limit 0.040 ns" $worst_slew $worst_pin]

# size
set cells 0
set taps 0
set scan_flops 0
set clock_gates 0
set cell_area 0.0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tap_cell} {
    incr taps
  } else {
    incr cells
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
  if {[string match "*dlclkp*" [$master getName]]} {
    incr clock_gates
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
lappend summary [format "size: %d cells (%d scan flops, %d clock gates) and %d taps, %.0f um2" $cells $scan_flops $clock_gates $taps $cell_area]
lappend summary {*}[report_reset_registers placed] [check_spares placed]

foreach line $summary {
  puts $line
}
set handle [open $build/place_summary.txt w]
puts $handle [join $summary \n]
close $handle

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
