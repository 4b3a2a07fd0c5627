# deliberate test bug: feeds the s_axil_bvalid flop its own output, so it no longer sees reg_rst_n and stays unknown
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

set inst [driver [[$block findBTerm s_axil_bvalid] getNet]]
while {![string match "SDFH*" [[$inst getMaster] getName]]} {
  set inst [driver [[$inst findITerm A] getNet]]
}

set data [$inst findITerm D]
$data disconnect
$data connect [[$inst findITerm QN] getNet]
puts "fault: D of [$inst getName] now takes its own QN"
write_db $::env(FAULT_OUT)
