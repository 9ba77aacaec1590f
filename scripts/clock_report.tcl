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

# Write one line for each register and SRAM clock pin, both of which the timer counts as registers: clock, pin, kind and the arrival of its
# active edge after that edge at the port, midway between the early and late arrivals so that the
# derates drop out
set handle [open $::env(CLOCK_TSV) w]
puts $handle "clock\tpin\tkind\tlatency_ns"
set count 0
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
    puts $handle [format "%s\t%s\t%s\t%.4f" $name [get_full_name $pin] $kind $latency]
    incr count
  }
}
close $handle
puts "clock_report: $count clock pins written to $::env(CLOCK_TSV)"
