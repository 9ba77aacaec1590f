# Read-back of the stand-alone constraints

# hand-off views and the kit's Liberty
read_liberty $::env(VIEW_LIBERTY)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# slack
set handle [open $::env(VIEW_SLACKS) w]
puts $handle "worst\tsetup\t[format %.6f [sta::worst_slack -max]]"
puts $handle "worst\thold\t[format %.6f [sta::worst_slack -min]]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $handle
puts "read_back: [file tail $::env(VIEW_SDC)] on [file tail $::env(VIEW_NETLIST)] and [file tail $::env(VIEW_SPEF)],\
  setup [format %.4f [sta::worst_slack -max]] ns, hold [format %.4f [sta::worst_slack -min]] ns"
