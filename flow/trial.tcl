# Trial timing of the placed design

source flow/settings.tcl
source flow/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/placed.odb
source flow/scenes.tcl
source flow/reports.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set_mode func
set scene func_slow

# Return the failing endpoints among paths, gathered by register, as lines with the count and
# the worst slack, the worst 20 registers only
proc failing_registers {paths} {
  set registers {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    regsub -all {\\?\[[0-9]+\\?\]} $pin {[*]} register
    regsub {\$_[A-Za-z0-9_]+/} $register {/} register
    set slack [get_property $path slack]
    if {![dict exists $registers $register]} {
      dict set registers $register [list 0 $slack]
    }
    lassign [dict get $registers $register] count worst
    dict set registers $register [list [incr count] [expr {min($worst, $slack)}]]
  }
  set lines {}
  foreach {register entry} [lrange [lsort -stride 2 -real -index {1 1} $registers] 0 39] {
    lassign $entry count worst
    lappend lines [format "  %-64s %5d endpoints, worst %7.3f ns" $register $count $worst]
  }
  if {[dict size $registers] > 20} {
    lappend lines "  and [expr {[dict size $registers] - 20}] more registers"
  }
  return $lines
}

# Return the cells that match a pattern, and stop where none does
proc matching_cells {pattern} {
  set cells [get_cells -hierarchical -quiet $pattern]
  if {![llength $cells]} {
    error "trial: no cell matches $pattern"
  }
  return $cells
}

# clock groups
# The clk_adc group holds the ADC bus, whose input delays count from clk_adc. Crossings are timed
# by their bounds, in the path delay group.
set summary [list [format "trial: clk_dsp %.2f ns, clk_adc %.2f ns, slow corner, placement parasitics" \
  [get_property [get_clocks clk_dsp] period] [get_property [get_clocks clk_adc] period]]]
set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] asynchronous {{path delay}}]
foreach group $groups {
  lassign [group_slack $scene $group max] wns tns count
  lappend summary [format "trial: %-12s wns %7.3f ns  tns %10.3f ns  failing %d" $group $wns $tns $count]
}

# Write the worst paths of each group, one an endpoint, in full
set path_count 20
foreach group $groups {
  with_output_to_variable paths {
    report_checks -scenes $scene -path_group [list $group] -path_delay max -group_path_count $path_count \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3
  }
  write_report $build/trial_[string map {{ } _} $group].rpt $paths
}

# named paths
# The FFT's butterflies feed back from their delay lines into the first delay register, and the
# fourth one's output register feeds the bin capture. The twiddle multiplier's products are
# registered ahead of its sums. The ADC bus reaches the FIFO storage and, through the DC removal,
# other clk_adc registers.
set adc_ports [get_ports {adc_i* adc_q* adc_valid}]
set named [list \
  fft_stage_3_loop [list -from [matching_cells *u_stage_3.delay_*] -to [matching_cells {*u_stage_3.delay_*\[0\]*}]] \
  fft_stage_4_loop [list -from [matching_cells *u_stage_4.delay_*] -to [matching_cells {*u_stage_4.delay_*\[0\]*}]] \
  fft_stage_4_out [list -from [matching_cells *u_stage_4.out_*] -to [matching_cells {*u_fft.tone_* *u_fft.image_*}]] \
  fft_twiddle_products [list -to [matching_cells {*u_twiddle.re_* *u_twiddle.im_*}]] \
  fft_twiddle_sums [list -from [matching_cells {*u_twiddle.re_* *u_twiddle.im_*}]] \
  adc_to_fifo [list -from $adc_ports -to [matching_cells *fifo_words*]] \
  adc_to_any [list -from $adc_ports]]
foreach {name selection} $named {
  set worst [find_timing_paths -scenes $scene {*}$selection -path_delay max -group_path_count 1]
  if {![llength $worst]} {
    error "trial: no path for $name"
  }
  set path [lindex $worst 0]
  lappend summary [format "trial: %-16s slack %7.3f ns  %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  with_output_to_variable paths {
    report_checks -scenes $scene {*}$selection -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3
  }
  write_report $build/trial_$name.rpt $paths
}

# failing endpoints
foreach group $groups {
  set failing [find_timing_paths -scenes $scene -path_group [list $group] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $failing]} {
    lappend summary "trial: failing in $group, by register:" {*}[failing_registers $failing]
  }
}

# near-critical clk_dsp endpoints
# Every clk_dsp endpoint within 0.5 ns of the period is listed by register, with its worst start,
# since the clock tree's skew and the routed wires take about that much after placement.
set near [find_timing_paths -scenes $scene -path_group clk_dsp -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
lappend summary "trial: clk_dsp endpoints within 0.5 ns: [llength $near], by register:" {*}[failing_registers $near]
set near_lines {}
foreach path $near {
  lappend near_lines [format "%7.3f  %s  <-  %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
write_report $build/trial_clk_dsp_near.txt [join [lsort -real -index 0 $near_lines] \n]

write_report $build/trial_summary.txt [join $summary \n]
foreach line $summary {
  puts $line
}
