# deliberate test bug: puts one more register in front of a lane input register, a sixth edge on its path
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[string match *u_lane.ref_q* [$inst getName]]} break
}
set stage [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_stage]
$stage setLocation {*}[$inst getLocation]
$stage setPlacementStatus PLACED
set data [$inst findITerm D]
set old [$data getNet]
set new [odb::dbNet_create $block fault_stage_q]
$data disconnect
$data connect $new
[$stage findITerm D] connect $old
[$stage findITerm QN] connect $new
[$stage findITerm CLK] connect [[$inst findITerm CLK] getNet]
puts "fault: register added in front of [$inst getName]"
write_db $::env(FAULT_OUT)
