# Port timing of the final layout at one corner

read_liberty $::env(VIEW_LIBERTY)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_input_transition $::env(VIEW_TRANSITION) [all_inputs]
set handle [open $::env(VIEW_TIMES) w]

# Write the slack of each port's paths, by data edge, setup then hold
proc write_slacks {handle derates} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set slacks [lmap name {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $port $name }]
    puts $handle [join [list $derates [get_full_name $port] {*}$slacks] \t]
  }
}

# slack with and without derates
# The model's checks at the inputs hold the derates of the constraints and its clock-to-output
# delays do not, so each is compared with its own.
write_slacks $handle derated
unset_timing_derate
write_slacks $handle underated
close $handle
puts "port_timing: [llength [all_inputs]] inputs and [llength [all_outputs]] outputs written to $::env(VIEW_TIMES)"
