# Stand-alone constraints of one mode and corner

# design at the corner
read_liberty $::env(VIEW_LIBERTY)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(VIEW_SPEF)

namespace eval handoff {
  variable calls {}
  variable depth 0
  variable folder [file normalize [file dirname $::env(VIEW_SDC)]]
  variable sources {}
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc}
}

# Record a call of a constraint command, then make it
# The timer reads the first word of each calling frame's command as a list, so no frame here holds
# an expansion.
proc handoff::record {command arguments} {
  variable depth
  variable calls
  if {$depth == 0} {
    lappend calls [list $command [site $command] [lmap argument $arguments { word $argument }] $arguments]
  }
  incr depth
  try {
    uplevel 1 [linsert $arguments 0 ::sta::unrecorded_$command]
  } finally {
    incr depth -1
  }
}

# Return the file and line of the constraint file that called a command. The bodies of some loops
# carry no file, so the call is looked for in the innermost statement of that file that does, and a
# statement that names the command twice gives no site.
proc handoff::site {command} {
  variable folder
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {[file dirname $file] ne $folder} {
      continue
    }
    set found {}
    set line [dict get $frame line]
    foreach text [split [dict get $frame cmd] \n] {
      if {[string index [string trim $text] 0] ne "#" && $command in [regexp -all -inline {\w+} $text]} {
        lappend found $line
      }
      incr line
    }
    if {[llength $found] == 1} {
      return [list $file [lindex $found 0]]
    }
    return {}
  }
  return {}
}

# Return the lines of a constraint file, read once
proc handoff::lines {file} {
  variable sources
  if {![dict exists $sources $file]} {
    set handle [open $file]
    dict set sources $file [split [read $handle] \n]
    close $handle
  }
  return [dict get $sources $file]
}

# Return the comment block of the paragraph above a line: the lines of the statement that holds it
# are passed over, and a blank line ends the search.
proc handoff::comment {site} {
  if {![llength $site]} {
    return {}
  }
  lassign $site file line
  set lines [lines $file]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block]} {
      break
    }
  }
  return $block
}

# Return an argument as SDC text, with objects as the get command that finds them by name
proc handoff::word {argument} {
  if {$argument eq [get_name [sta::top_instance]]} {
    return {[current_design]}
  }
  if {[catch {llength $argument} count] || !$count} {
    return [list $argument]
  }
  set kinds {}
  foreach item $argument {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return [list $argument]
    }
    switch $kind {
      Pin { dict lappend kinds get_pins [get_full_name $item] }
      Port { dict lappend kinds get_ports [get_full_name $item] }
      Instance { dict lappend kinds get_cells [get_full_name $item] }
      Net { dict lappend kinds get_nets [get_full_name $item] }
      Clock { dict lappend kinds get_clocks [get_name $item] }
      LibertyCell { dict lappend kinds get_lib_cells */[get_name $item] }
      default { error "constraints: no SDC form for an object of type $kind" }
    }
  }
  set parts {}
  dict for {finder names} $kinds {
    set names [lsort -unique $names]
    if {[llength $names] == 1 && [regexp {^\w+$} [lindex $names 0]]} {
      lappend parts "\[$finder [lindex $names 0]\]"
    } elseif {[regexp {[\s{}\\]} [join $names ""]]} {
      lappend parts "\[$finder [list $names]\]"
    } else {
      lappend parts "\[$finder {[join $names]}\]"
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts]\]"
}

# Return a port delay that counts from a reference pin as delays from the clock's edge. The timer
# counts a -max delay from the reference pin's late clock arrival and a -min delay from its early
# one, for inputs and outputs alike.
proc handoff::resolve {command arguments} {
  set flags {}
  set clock ""
  set reference ""
  set positional {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max - -min { lappend sides [string range $argument 1 end] }
      -rise - -fall - -add_delay { lappend flags $argument }
      default {
        if {[string match -* $argument]} {
          error "constraints: $command $argument with a reference pin is not resolved"
        }
        lappend positional $argument
      }
    }
  }
  lassign $positional delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  set commands {}
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_rise]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend commands [join [list $command [format %.6f $value] -clock [word $clock] -$side {*}$flags [word $ports]]]
  }
  return $commands
}

# Route the constraint commands through the recorder
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_disable_timing set_driving_cell set_drive set_load
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_ideal_network group_path set_min_pulse_width set_max_time_borrow set_data_check set_units} {
  if {[info procs ::sta::$command] eq ""} {
    continue
  }
  catch {rename ::$command {}}
  rename ::sta::$command ::sta::unrecorded_$command
  proc ::sta::$command {args} "::handoff::record $command \$args"
  interp alias {} ::$command {} ::sta::$command
}

# constraints of the mode
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# slack with the project's constraints
# The read-back of the written file is held to these figures.
set handle [open $::env(VIEW_SLACKS) w]
puts $handle "worst\tsetup\t[format %.6f [sta::worst_slack -max]]"
puts $handle "worst\thold\t[format %.6f [sta::worst_slack -min]]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $handle

# stand-alone file
set design [get_name [sta::top_instance]]
set mode [file rootname [file tail $::env(VIEW_SDC)]]
set handle [open $::env(VIEW_OUTPUT) w]
puts $handle "# $design constraints, $mode mode at $::env(VIEW_CORNER)"
puts $handle "# Written by flow/handoff/constraints.tcl from the project's $mode constraints on the final layout."
puts $handle "# Every port delay counts from its clock's edge at the clock port. Where the project's budget"
puts $handle "# counts from the mean clock arrival at the registers, this corner's arrival is taken into it."
set last none
set resolved 0
foreach call $handoff::calls {
  lassign $call command site words arguments
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
    set lines [handoff::resolve $command $arguments]
    incr resolved
  } else {
    set lines [list [join [concat $command $words]]]
  }
  set block [handoff::comment $site]
  if {$block ne $last} {
    puts $handle ""
    foreach text $block {
      puts $handle $text
    }
  }
  if {![llength $block] && $command in $handoff::exceptions} {
    error "constraints: $command at [join $site :] has no comment above it"
  }
  set last $block
  foreach line $lines {
    puts $handle $line
  }
}
close $handle
puts "constraints: [llength $handoff::calls] commands, $resolved port delays resolved, written to $::env(VIEW_OUTPUT)"
