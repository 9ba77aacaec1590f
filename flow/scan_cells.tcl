# Scan twins of the flops

# Return the scan flop that replaces a flop master, or an empty string for other cells
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $name -> prefix flop]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${prefix}s$flop"]
  if {$twin eq "NULL"} {
    error "scan_twin: $name has no scan twin"
  }
  return $twin
}
