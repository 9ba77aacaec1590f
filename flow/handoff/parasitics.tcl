# Parasitics of one corner

# layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# cut resistances
# The platform's technology LEF gives no cut a resistance. Sign-off takes each cut's from the kit's
# nominal technology LEF at every corner, so they are read from there.
set cuts {}
set type ""
set handle [open $::env(VIEW_CUT_LEF)]
foreach line [split [read $handle] \n] {
  regexp {^LAYER (\S+)} $line -> layer
  regexp {^\s*TYPE (\w+) ;} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
  if {[regexp {^END } $line]} {
    set type ""
  }
}
close $handle
if {![llength $cuts]} {
  error "parasitics: no cut resistance in $::env(VIEW_CUT_LEF)"
}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "parasitics: $layer $ohms ohm per cut"
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUTPUT)
puts "parasitics: [file tail $::env(VIEW_RULES)] written to $::env(VIEW_OUTPUT)"
