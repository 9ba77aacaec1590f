# Workload power at one corner

# The activity of the workload run, the port loads and the SRAM views are those of the sign-off run
# named by POWER_SIGNOFF; only the cell library and the parasitics change with the corner.
set signoff $::env(POWER_SIGNOFF)
read_liberty $::env(POWER_LIBERTY)
foreach lib [glob $signoff/power/macro*.lib] {
  read_liberty $lib
}
read_db $signoff/layout/final.odb

# parasitics of the corner
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# loads and activity
# The activity file keeps its table in the sign-off command's namespace.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl

# sum every instance
set internal 0.0
set switching 0.0
set leakage 0.0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] inst_internal inst_switching inst_leakage
  set internal [expr {$internal + $inst_internal}]
  set switching [expr {$switching + $inst_switching}]
  set leakage [expr {$leakage + $inst_leakage}]
}
puts [format "power_corners: %s internal %.4f switching %.4f leakage %.4f mW" $::env(POWER_CORNER) \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
