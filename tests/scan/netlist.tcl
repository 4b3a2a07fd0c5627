read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CELLS WITHOUT LOGIC
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical $name] >= 0} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
puts "netlist: left out [join $physical { }]"

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
