# Clock-domain crossings

# Registers whose words cross as held data or FIFO words, read only once a synchronized request or
# pointer says they are stable
set crossing_data {*held* *mem* *fifo_words*}

# Gray pointer bound
# Each pointer bit is held to 80% of the clk_dsp period, so that it arrives within one clk_dsp
# cycle of its launch. Shift keeps 10 ns, the bound at the sign-off rate, so that its constraints
# stay the same at every setting.
set gray_bound [expr {$mode eq "func" ? 0.8 * [get_property [get_clocks clk_dsp] period] : 10.0}]

# synchronizer first stages
set first_stages {}
foreach cell [get_cells -hierarchical *stage0_q*] {
  regexp {^(.*)\.stage0_q} [get_full_name $cell] -> instance
  dict lappend first_stages $instance $cell
}
dict for {instance cells} $first_stages {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $pin] eq "D"} {
        lappend pins $pin
      }
    }
  }
  set destination [clocks_of $cells]
  set sources {}
  foreach source [get_fanin -to $pins -startpoints_only -only_cells] {
    set clock [clocks_of $source]
    if {[llength $clock] && $clock ni $destination} {
      dict lappend sources $clock $source
    }
  }
  # A first stage fed by a constant or by its own clock, as in a reset synchronizer, is no crossing.
  dict for {clock launch} $sources {
    set bound [fastest_period [concat $destination $clock]]
    if {[lsearch -glob [lmap source $launch { get_full_name $source }] *gray*] >= 0} {
      set bound $gray_bound
    }
    # Paths into a first stage cross clocks. Gray pointer bits get their own bound, other bits the
    # faster clock's period.
    set_max_delay $bound -ignore_clock_latency -from $launch -to $pins
    # A synchronizer has no hold relation with the clock that launches into it.
    set_false_path -hold -from $launch -to $pins
  }
}

# held data and FIFO words
set launches {}
foreach pattern $crossing_data {
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    set source [clocks_of $cell]
    if {[llength $source] != 1} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach destination [clocks_of [get_fanout -from $outputs -endpoints_only -only_cells]] {
      if {$destination ne $source} {
        dict lappend launches [list $source $destination] $cell
      }
    }
  }
}
dict for {pair cells} $launches {
  lassign $pair source destination
  set bound [fastest_period $pair]
  # Held data and FIFO words change only while their handshake or pointer keeps the reader
  # away, so they get the faster clock's period.
  set_max_delay $bound -ignore_clock_latency -from [lsort -unique $cells] -to [get_clocks $destination]
  # The qualifying synchronizer gives the hold margin of at least one destination cycle.
  set_false_path -hold -from [lsort -unique $cells] -to [get_clocks $destination]
}

# reset input
# Shift holds rst_n by case analysis, so these bounds are for the functional mode alone.
if {$mode eq "func"} {
  # rst_n asserts every domain at once and is released through each domain's synchronizer, so
  # only how far it spreads is bounded, by the fastest clock's period.
  set_max_delay [fastest_period [lmap clock [all_clocks] { get_name $clock }]] -ignore_clock_latency -from [get_ports rst_n]
  # The release is synchronized in each domain, so there is no hold relation with any clock.
  set_false_path -hold -from [get_ports rst_n]
}
