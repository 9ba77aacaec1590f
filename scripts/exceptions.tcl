# Endpoints under each timing exception

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(EXCEPTIONS_DEF)
set mode $::env(EXCEPTIONS_MODE)
set sdc $::env(EXCEPTIONS_SDC)

# Return the endpoints that a constant on pins or ports reaches
proc constant_endpoints {arguments} {
  set endpoints {}
  foreach object [lindex $arguments end] {
    foreach pin [get_fanout -from $object -endpoints_only] {
      dict set endpoints [get_full_name $pin] 1
    }
  }
  return [dict keys $endpoints]
}

# record each exception as the constraints run
# Every exception command is wrapped so that each call is kept with the text and file of the line
# that made it. The original command is called in a frame of its own, because the timer reads the
# caller's command back as a list.
set calls {}
foreach command {set_false_path set_max_delay set_multicycle_path set_case_analysis} {
  rename $command timer_$command
  proc $command {args} [string map [list COMMAND $command] {
    global calls
    set frame [info frame -1]
    set text [string trim [dict get $frame cmd]]
    set file ""
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set outer [info frame $level]
      if {[dict exists $outer file]} {
        set file [dict get $outer file]
        break
      }
    }
    # A constant stops the search through the pins that it holds, so its reach is taken first.
    set reach {}
    if {"COMMAND" eq "set_case_analysis"} {
      set reach [constant_endpoints $args]
    }
    lappend calls [list COMMAND $file $text $args $reach]
    set call [linsert $args 0 timer_COMMAND]
    uplevel 1 $call
  }]
}
set ::clock_tree_built 1
source $sdc

# Return the line of a file on which a command's text starts
proc line_of {file text} {
  set first [lindex [split $text \n] 0]
  set handle [open $file]
  set number 0
  set found 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq [string trim $first]} {
      set found $number
      break
    }
  }
  close $handle
  if {!$found} {
    error "exceptions: '$first' is not a line of $file"
  }
  return $found
}

# Return the endpoints of the timed paths that a path exception's -from, -through and -to select.
# A false path on hold alone leaves the same paths timed for setup, which are counted.
proc path_endpoints {command arguments} {
  set selection {}
  set setup 1
  set hold 1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend selection $word [lindex $arguments [incr index]]
      }
      -setup {
        set hold 0
      }
      -hold {
        set setup 0
      }
      -ignore_clock_latency - -rise - -fall - -start - -end - -reset_path {
      }
      -comment {
        incr index
      }
      default {
        if {![string is double -strict $word]} {
          error "exceptions: $command has an argument that is not read, '$word'"
        }
      }
    }
  }
  if {$command eq "set_false_path" && $setup && $hold} {
    error "exceptions: a false path on setup and hold leaves no timed path to count"
  }
  set delay [expr {$command eq "set_multicycle_path" && !$setup ? "min" : "max"}]
  set endpoints {}
  foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  return [dict keys $endpoints]
}

# count
set rows {}
set texts {}
foreach call $calls {
  lassign $call command file text arguments reach
  set where "[file tail $file]:[line_of $file $text]"
  if {$command eq "set_case_analysis"} {
    set endpoints $reach
  } else {
    set endpoints [path_endpoints $command $arguments]
  }
  dict lappend rows $where $endpoints
  dict set texts $where [list $command [lindex [split $text \n] 0]]
}

# write one line for each exception line of the constraints
set handle [open $::env(EXCEPTIONS_TSV) w]
puts $handle "mode\tline\tcommand\tcalls\tempty\tendpoints\ttext"
set all {}
dict for {where lists} $rows {
  set union {}
  set empty 0
  foreach endpoints $lists {
    if {![llength $endpoints]} {
      incr empty
    }
    foreach endpoint $endpoints {
      dict set union $endpoint 1
      dict set all $endpoint 1
    }
  }
  lassign [dict get $texts $where] command text
  puts $handle [join [list $mode $where $command [llength $lists] $empty [dict size $union] $text] \t]
  puts "exceptions: $mode $where $command, [llength $lists] calls, $empty of them empty, [dict size $union] endpoints"
}
close $handle
puts "exceptions: $mode [llength $calls] calls from [dict size $rows] lines cover [dict size $all] endpoints"
