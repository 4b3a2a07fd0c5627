# deliberate test bug: swaps two of every five logic cells to their SLVT twins, past the 35% share
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr count
  if {$count % 5 >= 2} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"
write_db $::env(FAULT_OUT)
