# Release 1.3 spare cells against the base

set build $::env(ECO_BUILD)
read_db $build/final.odb
source eco/spare_check.tcl
set block [ord::get_db_block]

# spare check on the final database
if {![info exists ::env(ECO_SPARES_BAD)]} {
  puts [check_eco_spares final $build/spares_base.tsv $build/spares_used.tsv]
  exit
}

# bad copy
# One more spare is connected, one patch spare is moved by a site and another resized, and the
# check must stop on exactly these three faults.
set handle [open $build/spares_used.tsv]
gets $handle
set used {}
while {[gets $handle line] >= 0} {
  lappend used [lindex [split $line \t] 1]
}
close $handle
foreach inst [$block getInsts] {
  if {[string match spare_*_buf_2 [$inst getName]] && [$inst getName] ni $used} {
    set extra $inst
    break
  }
}
$extra setDoNotTouch 0
[$extra findITerm X] connect [odb::dbNet_create $block spare_check_extra]
set moved [$block findInst [lindex $used 0]]
$moved setDoNotTouch 0
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 460}] $y
$moved setPlacementStatus FIRM
set resized [$block findInst [lsearch -inline -glob [lrange $used 1 end] *nand2_2]]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_4]
puts "spares: bad copy with [$extra getName] connected, [$moved getName] moved and [$resized getName] resized"
if {![catch {check_eco_spares bad $build/spares_base.tsv $build/spares_used.tsv} message]} {
  error "spares: the check passed the bad copy"
}
if {![string match "*: 3 faults *" $message]} {
  error "spares: the check stopped for another reason: $message"
}
puts "spares: the check stopped on the bad copy, as it must: $message"
