# Netlists of the block

read_db $::env(BUILD_DIR)/final.odb

# cells without logic
# Fill cells and taps have supply pins alone. They are left out of both netlists, which then hold
# exactly the cells that the timing views time.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "netlist: [llength $physical] cells without a signal pin left out: [lsort $physical]"

# netlists
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_SUPPLY_NETLIST)
puts "netlist: $::env(VIEW_NETLIST), and $::env(VIEW_SUPPLY_NETLIST) with supply pins"
