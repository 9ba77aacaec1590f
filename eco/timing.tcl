# Release 1.3 timing through the patch

source flow/settings.tcl
source tools/layout.tcl
source flow/libraries.tcl
set build $::env(ECO_BUILD)
read_db $build/final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]

# time the extracted wires
read_parasitics final

# patch gates and nets
set handle [open $build/spares_used.tsv]
gets $handle
set spares {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] gate spare
  lappend spares $gate $spare
}
close $handle
set outputs {}
set nets {}
foreach {gate spare} $spares {
  foreach iterm [[$block findInst $spare] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] 1
    if {[$iterm isOutputSignal]} {
      lappend outputs "$spare/[[$iterm getMTerm] getName]"
    }
  }
}

# worst paths through the patch
set lines {}
set paths {}
foreach {scene delay} {func_slow max func_fast min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach {gate spare} $spares {
    set pin [lsearch -inline -glob $outputs $spare/*]
    set found [find_timing_paths -scenes $scene -through [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {![llength $found]} {
      error "timing: no $kind path through $pin at $scene"
    }
    set path [lindex $found 0]
    lappend lines [format "%-10s %-5s %-22s %-18s slack %7.3f ns  %s -> %s" $scene $kind $gate $spare \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  with_output_to_variable report {
    report_checks -scenes $scene -through [get_pins $outputs] -path_delay $delay -group_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  append paths $report
}
write_report $build/timing_paths.rpt $paths

# slew and load on the patch nets
# The base had no pin over a limit, so every violator that the report names is counted.
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $build/timing_electrical.rpt $electrical
foreach net [dict keys $nets] {
  with_output_to_variable text {
    report_net -digits 4 [get_nets $net]
  }
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  set slew [expr {$driver eq "" ? 0.0 : [get_property $driver slew_max]}]
  set load [expr {[regexp {Total capacitance:\s*([\d.]+)} $text -> total] ? $total : -1}]
  lappend lines [format "net %-24s driver %-22s slew %.3f ns  load %.4f pF" $net [get_full_name $driver] $slew $load]
}
set over [regexp -all {VIOLATED} $electrical]
lappend lines "$over pins over a slew, capacitance or fanout limit"
write_report $build/timing_summary.txt [join $lines \n]
foreach line $lines {
  puts "timing: $line"
}
if {$over} {
  error "timing: $over pins over a limit, see $build/timing_electrical.rpt"
}
