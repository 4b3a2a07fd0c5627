# Holds a database to the floorplan and scan targets: outline, utilization, macro row, keep-outs, pin sides, layers and chains.
# CHECK_DB names the database and CHECK_STAGE says what to judge: "floorplan" (outline and utilization) or "placed" (the rest).

set failures 0
proc miss {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc area {inst} {
  set box [$inst getBBox]
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# OUTLINE AND UTILIZATION
if {$::env(CHECK_STAGE) eq "floorplan"} {
  if {abs($core_width - $::env(CORE_WIDTH)) > 0.001 || abs($core_height - $::env(CORE_HEIGHT)) > 0.001} {
    miss [format "core %.3f x %.3f um, frozen outline %s x %s um" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
  }
  set aspect [expr {$core_width / $core_height}]
  if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
    miss [format "core aspect %.3f, target %.2f" $aspect $::env(CORE_ASPECT)]
  }
  set used 0.0
  foreach inst [concat $macros $cells] {
    set used [expr {$used + [area $inst]}]
  }
  set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
  set utilization_missed [expr {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0}]
  set utilization_text [format "starting utilization %.1f%%, target %s%%" $utilization $::env(CORE_UTILIZATION)]

  # A miss listed under floorplan:utilization in the pending list is printed as open, and a listed row with
  # nothing open fails, as the sign-off treats its own rows.
  set open_reason ""
  if {![file readable $::env(PENDING_FILE)]} {
    miss "pending list $::env(PENDING_FILE) not readable"
  } else {
    set pending [open $::env(PENDING_FILE)]
    foreach line [split [read $pending] "\n"] {
      if {[regexp {^floorplan:utilization\s+(\S.*)$} $line -> reason]} {
        set open_reason $reason
      }
    }
    close $pending
  }
  if {$utilization_missed && $open_reason ne ""} {
    puts "check_floorplan: OPEN $utilization_text ($open_reason)"
    set open_items 1
  } elseif {$utilization_missed} {
    miss $utilization_text
  } elseif {$open_reason ne ""} {
    miss "$utilization_text, but the pending row floorplan:utilization is listed"
  }
  puts [format "check_floorplan: core %.3f x %.3f um, aspect %.3f, starting utilization %.1f%%" $core_width $core_height $aspect $utilization]
  if {$failures} {
    exit 1
  }
  puts [expr {[info exists open_items] ? "check_floorplan: OPEN floorplan, the rest passes" : "check_floorplan: PASS floorplan"}]
  exit 0
}

# MACRO ROW
# Eight SRAMs on the south core edge, alternately mirrored and upright from the west, so each pair's pins face one channel.
set srams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [um [[$inst getBBox] xMin]] $inst]
  }
}
if {[llength $srams] != 8} {
  miss "[llength $srams] fakeram_256x128 found, 8 expected"
}
set index 0
set previous ""
foreach entry [lsort -real -index 0 $srams] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set name [$inst getName]
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    miss "$name is [$inst getOrient], $wanted expected at position $index"
  }
  if {abs([um [$box yMin]] - $core_lly) > 0.01} {
    miss "$name stands [format %.3f [expr {[um [$box yMin]] - $core_lly}]] um above the south core edge"
  }
  set camera [expr {$index < 4 ? "mono" : "color"}]
  if {![string match "*u_${camera}_banks*" $name]} {
    miss "$name at position $index, where the $camera banks stand"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  if {$index % 2 == 1} {
    set channel [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
    if {$channel < $::env(SRAM_CHANNEL) - 0.5 || $channel > $::env(SRAM_CHANNEL) + 2.0} {
      miss [format "channel of %.3f um between [$previous getName] and $name, %s um planned" $channel $::env(SRAM_CHANNEL)]
    }
  }
  set previous $inst
  incr index
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set halo $::env(MACRO_HALO)
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[um [$box xMin]] - $halo + 0.001}]
  set lly [expr {[um [$box yMin]] - $halo + 0.001}]
  set urx [expr {[um [$box xMax]] + $halo - 0.001}]
  set ury [expr {[um [$box yMax]] + $halo - 0.001}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[um [$cbox xMax]] > $llx && [um [$cbox xMin]] < $urx && [um [$cbox yMax]] > $lly && [um [$cbox yMin]] < $ury} {
      if {[[$cell getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
      incr intruders
      if {$intruders <= 5} {
        miss "[$cell getName] lies within the $halo um halo of [$inst getName]"
      }
    }
  }
}

# PINS AND LAYERS
proc side {bterm} {
  global die_llx die_lly die_urx die_ury
  set box [$bterm getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {abs($x0 - $die_llx) < 0.01} { return west }
  if {abs($x1 - $die_urx) < 0.01} { return east }
  if {abs($y1 - $die_ury) < 0.01} { return north }
  if {abs($y0 - $die_lly) < 0.01} { return south }
  return inside
}

set middle [expr {($die_llx + $die_urx) / 2.0}]
set reach [expr {0.1 * ($die_urx - $die_llx)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$type in {POWER GROUND}} {
    if {[lsort -unique $layers] ni {M8 M9 {M8 M9}}} {
      miss "supply pin $name on [lsort -unique $layers], M8 and M9 planned"
    }
    continue
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      miss "signal pin $name on $layer, outside M2 to M7"
    }
  }
  set found [side $bterm]
  if {[string match "s_mono_*" $name] || [string match "s_color_*" $name]} {
    set wanted west
  } elseif {[string match "m_luma_*" $name]} {
    set wanted east
  } elseif {[string match "s_axil_*" $name] || [string match "scan_*" $name] || $name in {reg_rst_n core_clk reg_clk}} {
    set wanted north
  } elseif {$name eq "core_rst_n"} {
    set wanted [expr {$found eq "north" ? "north" : "west"}]
  } else {
    miss "pin $name has no planned side"
    continue
  }
  if {$found ne $wanted} {
    miss "pin $name on the $found side, $wanted planned"
  }
  if {$name in {core_clk reg_clk} || ($name eq "core_rst_n" && $found eq "north")} {
    set x [expr {([um [[$bterm getBBox] xMin]] + [um [[$bterm getBBox] xMax]]) / 2.0}]
    if {abs($x - $middle) > $reach} {
      miss [format "pin $name at x = %.1f um, more than %.1f um from the middle of the north edge" $x $reach]
    }
  }
}

# SCAN CHAINS
# Each chain is traced in the netlist from scan_in to scan_out, through buffers and inverters, and must hold flops of one clock.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next stage of a chain on a net: a scan input, a scan output port, or the output of a buffer or inverter on the way.
proc next_stage {net} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        lappend waiting [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}

# The port behind a net, through buffers only.
proc source_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops 0
set loose_enables 0
set enable_sources {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} {
    dict set scan_flops [$inst getName] 0
    set enable [[$inst findITerm SE] getNet]
    if {![dict exists $enable_sources $enable]} {
      dict set enable_sources $enable [source_port $enable]
    }
    if {[dict get $enable_sources $enable] ne "scan_en"} {
      incr loose_enables
    }
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  miss "$plain_flops flops are not scan flops"
}
if {$loose_enables} {
  miss "$loose_enables scan flops have their scan enable off scan_en"
}

set chains $::env(SCAN_CHAINS)
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    miss "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  while 1 {
    set stage [next_stage $net]
    if {$stage eq ""} {
      miss "chain $chain ends after $length flops without reaching a scan output"
      break
    }
    lassign $stage kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        miss "chain $chain ends at $item"
      }
      break
    }
    set name [$item getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      miss "chain $chain passes $name twice or reaches a flop that is not a scan flop"
      break
    }
    dict set scan_flops $name 1
    dict set clocks [clock_root $item] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
  set domain [dict keys $clocks]
  set wanted [expr {$chain == $chains - 1 ? "reg_clk" : "core_clk"}]
  if {$domain ne $wanted} {
    miss "chain $chain holds flops of {$domain}, $wanted planned"
  }
  puts "check_floorplan: chain $chain, $length flops on $domain"
}
set missed 0
dict for {name on} $scan_flops {
  if {!$on} { incr missed }
}
if {$missed} {
  miss "$missed scan flops are on no chain"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    miss "core_clk chains differ in length by $spread flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures misses"
  exit 1
}
puts "check_floorplan: PASS placed ([llength $srams] SRAMs, [llength $lengths] chains)"
exit 0
