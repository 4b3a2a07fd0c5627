set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  fail "scan stitch: no clock port found behind [$inst getName]"
}

# FLOPS
set domains {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root $inst] $inst
}
foreach clock [dict keys $domains] {
  if {$clock ni {core_clk reg_clk}} {
    fail "scan stitch: flops on $clock, which has no chain"
  }
}

# ORDER
# Flops are walked in horizontal bands, alternately east and west, so neighbours in a chain are neighbours on the die.
set band [expr {round($::env(SCAN_BAND) * [$block getDbUnitsPerMicron])}]

proc serpentine {flops} {
  global band
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# CHAINS
# The last chain holds every reg_clk flop, and the others share the core_clk flops evenly.
set core_flops [serpentine [dict get $domains core_clk]]
set reg_flops [serpentine [dict get $domains reg_clk]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
  lappend chains [list core_clk [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [list reg_clk $reg_flops]

# STITCH
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL: their drivers go, and a buffer on the last flop takes over.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      foreach other [$driver getITerms] {
        $other disconnect
      }
      odb::dbInst_destroy $driver
    }
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set listing [open $build/scan.chains w]
set index 0
foreach entry $chains {
  lassign $entry clock flops
  if {![llength $flops]} {
    fail "scan stitch: chain $index is empty"
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [port_net "scan_out\[$index\]"]
  free_output $out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  set parity [expr {[llength $flops] % 2 ? "odd" : "even"}]
  puts $listing "chain $index $clock scan_in\[$index\] scan_out\[$index\] length [llength $flops] inversions [llength $flops] parity $parity"
  foreach inst $flops {
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan stitch: chain $index on $clock, [llength $flops] flops, $parity inversions"
  incr index
}
close $listing
