# Release 1.3 patch routing

# The router moves wires of routed nets to make way, and stalls on FIXED wires, so this session
# reads the patched DEF and holds every net but the ones that it routes as special wires. Only those
# nets are routed, on met1 to met3, and their wiring is taken into the patched DEF afterwards. The
# patch is routed in two sessions: the tapped nets of weak drivers first, then the rest.
set build $::env(ECO_BUILD)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ECO_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# read the changed nets
set handle [open $::env(ECO_ROUTE_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle

# hold the other nets
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getName] in $changed} {
    continue
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "route: $held nets held as $shapes special shapes, [llength $changed] nets to route"

# route the changed nets
# The held wires fill the gcells' capacity as the global router counts it, which reads as
# overflow where the detailed router still finds room, so the guides are taken with overflow.
set_routing_layers -signal met1-met3
set_global_routing_layer_adjustment met1-met3 0
global_route -critical_nets_percentage 0 -allow_congestion -guide_file $build/route_guides.txt \
  -congestion_report_file $build/route_congestion.rpt
# Antennas are cured with metal alone, since no cell may be added. A call that stops with
# violations left is followed by another, which goes on from its wires.
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -no_timing -bridge_antennas \
    -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
  set handle [open $::env(ECO_ROUTE_DRC)]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  puts "route: $violations violations after detailed routing round $round"
  if {!$violations} {
    break
  }
}

# Drop the held wires, which the DEF writer refuses for their odd sizes, and write the routed nets
foreach net [$block getNets] {
  if {[$net getName] ni $changed} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}

write_def $::env(ECO_ROUTE_OUTPUT)
