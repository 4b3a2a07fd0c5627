# deliberate test bug: moves m_luma_tvalid from the east edge to the west edge
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm m_luma_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm m_luma_tvalid]]
odb::dbBox_create $pin $layer [$die xMin] [$box yMin] [expr {[$die xMin] + $width}] [$box yMax]
$pin setPlacementStatus FIRM
puts "fault: m_luma_tvalid on the west edge"
write_db $::env(FAULT_OUT)
