# Release 1.3 final database and netlist

source flow/settings.tcl
source tools/layout.tcl
set build $::env(ECO_BUILD)

# The final DEF holds the base's wiring and the routed patch nets. It is read into a new database,
# which then takes the FIRM and LOCKED places and dont_touch marks of the patched one.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ECO_MACRO_LEFS) {
  read_lef $lef
}
read_def $build/final.def
set block [ord::get_db_block]
set handle [open $build/patched_marks.txt]
while {[gets $handle line] >= 0} {
  lassign $line kind name status dont_touch
  if {$kind eq "inst"} {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    $inst setDoNotTouch $dont_touch
  } else {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $handle

# spare cells against the base
source eco/spare_check.tcl
puts [check_eco_spares final $build/spares_base.tsv $build/spares_used.tsv]

# wire lengths of the patch nets and spares
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set base_length {}
set handle [open $build/eco_nets_base.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name length
  dict set base_length $name $length
}
close $handle
set record [open $build/eco_nets.tsv w]
puts $record "net\tbase_um\tfinal_um"
set total 0.0
dict for {name length} $base_length {
  set wire [[$block findNet $name] getWire]
  set final_length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}]
  set total [expr {$total + $final_length - $length}]
  puts $record [format "%s\t%.1f\t%.1f" $name $length $final_length]
}
close $record
set handle [open $build/spares_used.tsv]
set record [open $build/spares_record.tsv w]
puts $record "[gets $handle]\toutput_net\toutput_um"
while {[gets $handle line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set wire [$net getWire]
      puts $record [format "%s\t%s\t%.1f" $line [$net getName] [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}]]
    }
  }
}
close $handle
close $record
puts [format "final: %.0f um of wire added on the patch nets" $total]

# routing rules and antennas
check_routes $build/final_drc.rpt
set handle [open $build/final_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "final: $violations routing rule violations"
check_antennas -report_file $build/final_antennas.rpt
set handle [open $build/final_antennas.rpt]
set antennas [regexp -all -line {^Net: } [read $handle]]
close $handle
puts "final: $antennas nets over an antenna ratio"

# The netlist of the patched database keeps the base's order of nets and cells, which a database
# read from DEF does not, so the make rule takes that one as the final netlist.
write_db $build/final.odb
if {$violations || $antennas} {
  error "final: $violations routing rule violations and $antennas antenna faults, see $build/final_drc.rpt and $build/final_antennas.rpt"
}
