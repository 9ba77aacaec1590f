# Stage reports

# Return the worst slack, the total of the failing ones and their count for one path group
proc group_slack {scene group delay} {
  set ends [find_timing_paths -scenes $scene -path_group [list $group] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -scenes $scene -path_group [list $group] -path_delay $delay -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  return [list $wns $tns [llength $ends]]
}

# Write the timing, clock, electrical and size reports of a stage, and return its summary lines
proc report_stage {stage} {
  global build scene_corners
  set summary {}
  set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] asynchronous {{path delay}}]

  # timing
  foreach {scene corner} $scene_corners {
    foreach delay {max min} {
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach group $groups {
        lassign [group_slack $scene $group $delay] wns tns count
        lappend summary [format "%s: %-15s %-5s %-12s wns %7.3f ns  tns %9.3f ns  failing %d" \
          $stage $scene $kind $group $wns $tns $count]
      }
    }
  }
  with_output_to_variable paths {
    foreach {scene corner} $scene_corners {
      report_checks -scenes $scene -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
      report_checks -scenes $scene -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
    }
  }
  write_report $build/${stage}_paths.rpt $paths

  # clocks
  with_output_to_variable clocks {
    report_clock_latency -scenes func_slow -digits 3
    report_clock_skew -scenes func_slow -digits 3
  }
  write_report $build/${stage}_clocks.rpt $clocks
  foreach {all clock} [regexp -all -inline {Clock (\S+)\nrise -> rise} $clocks] {
    set section [string range $clocks [string first $all $clocks] end]
    if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} $section -> early late]} {
      lappend summary [format "%s: clock %-8s latency %.3f to %.3f ns at the slow corner, derates included" $stage $clock $early $late]
    }
  }

  # electrical
  with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  write_report $build/${stage}_electrical.rpt $electrical
  lappend summary "$stage: [regexp -all {VIOLATED} $electrical] pins over a slew, capacitance or fanout limit"

  # size
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set counts {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict incr counts [expr {[string match "*__fill_*" [$master getName]] ? "fill" : [string match "*tap*" [$master getName]] ? "taps" : "cells"}]
    if {![string match "*__fill_*" [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  lappend summary [format "%s: size %s, %.0f um2 without fill" $stage $counts $area]

  write_report $build/${stage}_summary.txt [join $summary \n]
  foreach line $summary {
    puts $line
  }
  return $summary
}

proc write_report {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
}
