# deliberate test bug: moves the first slice register 2 um east of its site
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sites [open build/flow/4_slices.sites]
gets $sites line
close $sites
regexp {^(\S+) } $line -> name
set inst [$block findInst $name]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
puts "fault: [$inst getName] moved 2 um"
write_db $::env(FAULT_OUT)
