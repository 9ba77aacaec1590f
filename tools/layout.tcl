# Place-and-route options beyond OpenROAD's

# The flow's layout scripts source this file after flow/settings.tcl. It holds what only laypnr
# takes, so that another tool needs changes here alone.

# clock trees
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and may copy the root
# gate of clk_dsp, which the specification keeps single at the port.
set clock_tree_options [list -max_skew $clock_max_skew -no_gate_clones]

# tie cells
# One call covers every tie output. -dont_touch_loads gives the SRAM pin drivers, which are under
# dont_touch, their own tie cells too.
proc repair_ties {separation} {
  repair_tie_fanout -separation $separation -dont_touch_loads
}

# routing check
# Count the routing rule violations left in the design, with the router's own check, into a report
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# trials
# Run a script, take back all that it changed in the design, and return its result
proc try_and_undo {script} {
  begin_trial
  set status [catch {uplevel 1 $script} result options]
  end_trial -undo
  return -options $options $result
}
