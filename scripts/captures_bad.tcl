# Bad input of the capture registers' check

# Placement ends with report_capture_registers (flow/capture_registers.tcl), which must stop on a capture
# register over the limit from its data pin. This script reads the placed database, sees the check
# pass on it, moves one frame buffer's port-1 capture register 80 um further from its pin in
# memory, and expects the check to stop. Nothing is written back. The script ends with status 1 if
# the check passes on the fault or stops on the clean database.

source flow/settings.tcl

set build $::env(BUILD_DIR)
read_db $build/placed.odb
source flow/capture_registers.tcl

set block [ord::get_db_block]

set failures 0

# Run the check and compare its outcome with the one expected
proc trial {name expect_stop} {
  global failures
  set stopped [catch {report_capture_registers} message]
  set outcome [expr {$stopped ? "stopped: $message" : "passed"}]
  if {$stopped != $expect_stop} {
    incr failures
    puts "captures-bad: FAIL $name: the check $outcome"
  } else {
    puts "captures-bad: ok   $name: the check $outcome"
  }
}

trial "clean placed database" 0

# a capture register moved away from its pin
set moved ""
foreach entry [capture_registers] {
  lassign $entry register macro pin port
  if {[string match "u_fb*" [$macro getName]] && $port == 1} {
    set moved $register
    set box [$macro getBBox]
    break
  }
}
if {$moved eq ""} {
  error "captures-bad: no frame buffer port-1 capture register in the placed database"
}
lassign [$moved getLocation] x y
set shift [expr {80 * [$block getDbUnitsPerMicron]}]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x < [$box xCenter] ? $x - $shift : $x + $shift}] $y
trial "[$moved getName] 80 um away" 1
$moved setLocation $x $y
$moved setPlacementStatus $status

trial "clean placed database again" 0

if {$failures} {
  puts "captures-bad: $failures trials failed"
  exit 1
}
puts "captures-bad: the check passed on the clean database and stopped on the moved register"
