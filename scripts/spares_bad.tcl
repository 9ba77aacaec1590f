# Bad inputs of the spare cells' check
#
# The layout stages end with check_spares (flow/spare_check.tcl), which must stop on a spare cell
# that was resized, unfixed or untied. This script reads the placed database, sees the check pass on
# it as it stands, and then plants one fault at a time in memory: a spare NAND2 swapped for a larger
# drive, a spare buffer left placed but no longer fixed, and a spare inverter's input moved off its
# tie cell onto a net of the design. The check must stop on each. Nothing is written back. The
# script ends with status 1 if the check passes on a fault or stops on the clean database.

source flow/settings.tcl

set build $::env(BUILD_DIR)
read_db $build/placed.odb
source flow/spare_check.tcl

set block [ord::get_db_block]
set failures 0

proc first_spare {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "spares-bad: no instance matches $pattern in the placed database"
}

# one trial: run the check and compare its outcome with the one expected
proc trial {name expect_stop} {
  global failures
  set stopped [catch {check_spares bad} message]
  if {$stopped != $expect_stop} {
    incr failures
    puts "spares-bad: FAIL $name: the check [expr {$stopped ? "stopped" : "passed"}]: $message"
  } else {
    puts "spares-bad: ok   $name: the check [expr {$stopped ? "stopped" : "passed"}]: $message"
  }
}

trial "clean placed database" 0

# a spare cell resized
set nand [first_spare spare_*_nand2_2]
set old_master [$nand getMaster]
set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_4]
# The combinational spares are under dont_touch, which the database enforces; a fault has to lift
# it first, as a repair step that ignored it would.
$nand setDoNotTouch 0
if {$new_master eq "NULL" || ![$nand swapMaster $new_master]} {
  error "spares-bad: [$nand getName] could not be resized"
}
trial "[$nand getName] resized to nand2_4" 1
$nand swapMaster $old_master
$nand setDoNotTouch 1

# a spare cell no longer fixed
set buffer [first_spare spare_*_buf_2]
$buffer setPlacementStatus PLACED
trial "[$buffer getName] placed but not fixed" 1
$buffer setPlacementStatus FIRM

# a spare input off its tie cell, on a net of the design
set inverter [first_spare spare_*_inv_2]
set input [$inverter findITerm A]
set tie_net [$input getNet]
set inverter_dont_touch [$inverter isDoNotTouch]
$inverter setDoNotTouch 0
set tie_net_dont_touch [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
set design_net NULL
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    set design_net $net
    break
  }
}
if {$design_net eq "NULL"} {
  error "spares-bad: no design net found"
}
$input disconnect
$input connect $design_net
trial "[$inverter getName] input A on [$design_net getName]" 1
$input disconnect
$input connect $tie_net
$inverter setDoNotTouch $inverter_dont_touch
$tie_net setDoNotTouch $tie_net_dont_touch

trial "clean placed database again" 0

if {$failures} {
  puts "spares-bad: $failures trials failed"
  exit 1
}
puts "spares-bad: the check passed on the clean database and stopped on each of the three faults"
