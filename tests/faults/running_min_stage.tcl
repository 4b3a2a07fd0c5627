# deliberate test bug: puts one more register behind best_cost_q[5] of the color-to-mono array, inside its compare loop
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set target {u_matcher.u_cm_array.best_cost_q[5]}
set found {}
foreach inst [$block getInsts] {
  if {[string first $target [string map {\\ {}} [$inst getName]]] == 0} {
    set found $inst
    break
  }
}
if {$found eq ""} {
  error "no register $target"
}

# The new flop takes the register's output net with all its loads, and the register drives only the new flop.
set output [$found findITerm QN]
set loads [$output getNet]
set stage [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_running_min_stage]
$stage setLocation {*}[$found getLocation]
$stage setPlacementStatus PLACED
set new [odb::dbNet_create $block fault_running_min_q]
$output disconnect
$output connect $new
[$stage findITerm D] connect $new
[$stage findITerm QN] connect $loads
[$stage findITerm CLK] connect [[$found findITerm CLK] getNet]
puts "fault: register added behind [$found getName]"
write_db $::env(FAULT_OUT)
