set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  fail "scan swap: no scan_en port"
}
set enable_net [$scan_en getNet]

# FLOPS
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend others "[$inst getName] $master"
  }
}
if {[llength $others]} {
  fail "scan swap: [llength $others] storage cells have no scan twin, first [lindex $others 0]"
}

# SWAP
# Each DFFHQN becomes the SDFH of its drive and Vt. SI takes the flop's own QN until the chains are stitched after placement.
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops now SDFH"
