# Read-back of the hand-off views

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
set abstract [lindex $::env(VIEW_LEFS) end]
set library [[ord::get_db] findLib [file rootname [file tail $abstract]]]
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
foreach master [$library getMasters] {
  puts [format "read_views: LEF %s %s, %.2f x %.2f um, %d pins" [file tail $abstract] [$master getName] \
    [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] [llength [$master getMTerms]]]
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
  set name [file rootname [file tail $lib]]
  foreach cell [get_lib_cells $name/*] {
    set names [lmap pin [get_lib_pins $name/[get_name $cell]/*] { get_name $pin }]
    set buses {}
    foreach pin $names {
      if {[regexp {^(.*)\[\d+\]$} $pin -> bus]} {
        dict set buses $bus 1
      }
    }
    set bits [llength [lmap pin $names { if {[dict exists $buses $pin]} continue; set pin }]]
    puts "read_views: Liberty $name [get_name $cell], $bits pins"
  }
}
