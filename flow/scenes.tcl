# Timing modes and corners

# Each mode is timed at the slow corner for setup and at the fast corner for hold. The SRAMs have
# a typical view only, which serves both corners under the derate that the constraints give it.
read_liberty $::env(LIB_FAST)
set macro_libraries [lmap library [get_libs *sram*] { get_name $library }]
set slow_libraries [concat [get_name [get_libs [file rootname [file tail $::env(LIB_SLOW)]]]] $macro_libraries]
set fast_libraries [concat [get_name [get_libs [file rootname [file tail $::env(LIB_FAST)]]]] $macro_libraries]

# Shift is timed for hold only. At the slow corner the shift mode would also time the functional
# inputs of the scan flops against the 40 ns shift clock, which their Liberty checks in every
# mode, and setup repair would spend area on paths that shift never uses.
set_mode func
set_mode scan_shift
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
define_scene scan_shift_fast -mode scan_shift -liberty $fast_libraries
set scene_corners {func_slow slow func_fast fast scan_shift_fast fast}

# Read the constraints of both modes, again after the tree so that the port budgets follow it
proc read_constraints {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode scan_shift $::env(SHIFT_SDC)
}
read_constraints
