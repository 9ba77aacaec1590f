# Clock arrivals of the routed design

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Time the functional mode at the slow corner on the extracted wires, with the tree propagated
set ::clock_tree_built 1
source $::env(FUNC_SDC)
read_spef $::env(CLOCK_SPEF)

# Write one line for each register and SRAM clock pin, both of which the timer counts as registers: clock, pin, kind, the
# nearest clock gate above it, and the arrival of its active edge after that edge at the port, midway between the early and late
# arrivals so that the derates drop out
source flow/settings.tcl

# Return the clock pins that a clock gate drives through buffers and inverters, and the gates
# that it drives, whose pins are counted under them
proc gate_sinks {gate} {
  global clock_gate_cells
  set sinks {}
  set gates {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # Antenna diodes that the router adds on a gated net are loads without a clock pin
      if {[string match "*__diode_*" $master]} {
        continue
      }
      if {[string match $clock_gate_cells $master]} {
        lappend gates $cell
      } elseif {[regexp {__(clk)?(buf|inv|invlp|bufinv|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $gates]
}

# nearest gate of each pin
set gate_of {}
set gate_count 0
foreach gate [get_cells * -filter "ref_name =~ $clock_gate_cells"] {
  lassign [gate_sinks $gate] sinks
  foreach pin $sinks {
    dict set gate_of [get_full_name $pin] [get_full_name $gate]
  }
  incr gate_count
}

set handle [open $::env(CLOCK_TSV) w]
puts $handle "clock\tpin\tkind\tgate\tlatency_ns"
set count 0
set timed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks $pin rise
  }
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set sinks $pin fall
  }
  dict for {pin edge} $sinks {
    # The table's two ports are clocked apart, and the timer counts either clock pin as a register
    # of both clocks, so a pin is taken only for the clock that reaches it.
    if {$name ni [lmap arriving [get_property $pin clocks] { get_name $arriving }]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set at [expr {$edge eq "rise" ? $rise : $fall}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    # An SRAM port that the design leaves unused has its clock pin tied, and no arrival
    if {[catch {expr {($late + $early) / 2.0 - $at}} latency]} {
      if {$kind eq "macro"} {
        puts "clock_report: [get_full_name $pin] is tied and left out"
        continue
      }
      error "clock_report: [get_full_name $pin] has no arrival of $name"
    }
    set gate [expr {[dict exists $gate_of [get_full_name $pin]] ? [dict get $gate_of [get_full_name $pin]] : "-"}]
    puts $handle [format "%s\t%s\t%s\t%s\t%.4f" $name [get_full_name $pin] $kind $gate $latency]
    dict set timed [get_full_name $pin] 1
    incr count
  }
}

# Write every pin behind a gate that the timer left without an arrival, with none for its
# latency, so that the budget check fails on it
set untimed 0
dict for {pin gate} $gate_of {
  if {[dict exists $timed $pin]} {
    continue
  }
  set clocks [lmap arriving [get_property [get_pins $pin] clocks] { get_name $arriving }]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  puts $handle [format "%s\t%s\t%s\t%s\tnone" [expr {[llength $clocks] ? [lindex $clocks 0] : "-"}] $pin $kind $gate]
  incr untimed
}
close $handle
puts "clock_report: $count clock pins written to $::env(CLOCK_TSV); $gate_count clock gates drive [dict size $gate_of] clock pins, $untimed of them without an arrival"
