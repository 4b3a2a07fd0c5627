# deliberate test bug: clocks one core_clk register straight from the clock port, ahead of the whole tree
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[string match *u_lane.sum_a_q* [$inst getName]]} break
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $root
puts "fault: [$inst getName] clocked from the port"
write_db $::env(FAULT_OUT)
