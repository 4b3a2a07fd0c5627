# deliberate test bug: ties low the scan enable of the 500th flop from the end of chain 9, so that flop loads functional data in shift mode
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

set net [[$block findBTerm "scan_out\[9\]"] getNet]
set flops 0
while {$flops < 500} {
  set inst [driver $net]
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
set enable [$inst findITerm SE]
$enable disconnect
$enable connect $low
puts "fault: SE of [$inst getName] tied low"
write_db $::env(FAULT_OUT)
