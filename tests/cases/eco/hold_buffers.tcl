# HOLD BUFFERS
# A buffer goes in front of the register D or SI pin that ends each of the three worst hold paths at the fast
# corner, one pin a register. The buffers and their nets have fixed names, so that a run on the same database makes
# the same change.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_count 3

set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ni {D SI}} continue
  if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
  lappend endpoints [list [get_property $path slack] [get_full_name $pin] [[$iterm getInst] getName]]
}

set chosen {}
set registers {}
foreach endpoint [lsort -real -index 0 [lsort -index 1 $endpoints]] {
  lassign $endpoint slack name register
  if {$register in $registers} continue
  lappend chosen $endpoint
  lappend registers $register
  if {[llength $chosen] == $hold_count} break
}
if {[llength $chosen] < $hold_count} {
  fail "hold_buffers: [llength $chosen] register pins found, $hold_count needed"
}

# The buffer is put where the register pin is, and legalization finds it a site. It is built from database calls
# rather than insert_buffer, which adds a number to the name given for the new net.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $hold_buffer]
set index 0
foreach endpoint $chosen {
  lassign $endpoint slack name register
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block $master eco_hold_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block eco_hold_${index}_net]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts [format "hold_buffers: eco_hold_%d in front of %s, fast hold slack %.1f ps" $index $name $slack]
  incr index
}
