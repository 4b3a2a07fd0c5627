source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/rvt.tcl
read_rvt
set ::clock_tree_built 1
load_stage 10_route $::env(SDC_FUNC)
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# PARASITICS
# The route's extracted parasitics, read for each corner; nets that the repair below changes are estimated again.
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_route.spef
}

# PORT BUDGETS
# Read again on the extracted parasitics, so that the port budgets count from the register that sign-off takes.
read_constraints $::env(SDC_FUNC)
report_corners 11_eco_before

# SNAPSHOT
# Each cell's master and each net's pins are remembered, so that legalization moves only the cells that the
# repair adds or resizes, and only nets whose pins changed lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set block [ord::get_db_block]
set masters [cell_masters]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# HOLD BY THRESHOLD VOLTAGE
# A cell on a path that misses hold moves one step slower (SLVT to LVT, LVT to RVT), which keeps its wires. It is
# swapped only while the worst setup path through it has ECO_VT_SETUP_ROOM left at the slow corner, and the swap is
# undone when that path is left with less than ECO_SETUP_MARGIN. Several swaps on one path each saw the room before
# the others, and left a path under the margin on run r12. The flop that
# starts the path is swapped only when no cell after it can be, which is the case on a scan path from QN to SI. On run
# r12 the flops that end 37 such paths were swapped and the paths stayed at -6.8 ps at FF; their launching flops
# swapped instead brought them to 0 ps.
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin] || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
    return $twin
  }
  return ""
}

proc setup_slack {inst} {
  set worst 1e6
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set pin [get_pins [$iterm getName]]
    if {[$iterm isOutputSignal]} {
      set paths [find_timing_paths -through $pin -path_delay max -scenes slow]
    } elseif {$flop} {
      set paths [find_timing_paths -to $pin -path_delay max -scenes slow]
    } else {
      continue
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc swap_slower {inst} {
  set twin [slower_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [get_lib_cells -quiet $twin] eq ""} {
    return 0
  }
  if {[setup_slack $inst] < $::env(ECO_VT_SETUP_ROOM)} {
    return 0
  }
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] $twin
  if {[setup_slack $inst] < $::env(ECO_SETUP_MARGIN)} {
    replace_cell [$inst getName] $master
    return 0
  }
  return 1
}

# Cells in name order, since a database handle is a memory address and its order changes from run to run
proc by_name {insts} {
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap inst $insts {$inst getName}]] {$block findInst $name}]
}

# The cells that drive a path's data, and the flop that starts it
proc path_cells {path} {
  set cells {}
  set launch NULL
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {$launch eq "NULL"} {
        set launch $inst
      }
    } elseif {[$iterm isOutputSignal]} {
      lappend cells $inst
    }
  }
  return [list [by_name $cells] $launch]
}

proc hold_by_vt {} {
  set total 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set swapped 0
    set flops {}
    set misses {}
    foreach corner {fast slow} {
      set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)]
      foreach path $paths {
        lappend misses [path_cells $path]
      }
    }

    # A timing query drops the paths found before it, so each path is read out before any cell is swapped.
    foreach miss $misses {
      lassign $miss cells launch
      set before $swapped
      foreach inst $cells {
        incr swapped [swap_slower $inst]
      }
      if {$swapped == $before && $launch ne "NULL"} {
        lappend flops $launch
      }
    }
    foreach inst [by_name $flops] {
      incr swapped [swap_slower $inst]
    }
    puts "eco: hold pass $pass, $swapped cells swapped to a slower threshold voltage"
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

# SETUP BY THRESHOLD VOLTAGE
# With the wires kept, a path under the setup margin gets faster twins (RVT to LVT, LVT to SLVT, but flops, clock
# gates and latches stay LVT), one cell at a time in name order until the path meets the margin. A swap is undone
# when a hold path through the cell drops under the hold margin. OpenROAD's repair_timing -setup stopped with a
# segmentation fault on this database whenever it had work (runs r12 and r13).
proc faster_twin {master} {
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin]} {
    return $twin
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [regexp {x1p|xp|DC_} $master]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    return $twin
  }
  return ""
}

proc hold_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach corner {fast slow} {
      foreach path [find_timing_paths -through [get_pins [$iterm getName]] -path_delay min -scenes $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

proc endpoint_setup_slack {pin} {
  set worst 1e6
  foreach path [find_timing_paths -to $pin -path_delay max -scenes slow] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc swap_faster {inst} {
  set master [[$inst getMaster] getName]
  set twin [faster_twin $master]
  if {$twin eq "" || [get_lib_cells -quiet $twin] eq ""} {
    return 0
  }
  replace_cell [$inst getName] $twin
  if {[hold_slack $inst] < $::env(ECO_HOLD_MARGIN)} {
    replace_cell [$inst getName] $master
    return 0
  }
  return 1
}

proc setup_by_vt {} {
  set total 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set misses {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
      set endpoint [get_property [lindex [get_property $path points] end] pin]
      lappend misses [list $endpoint [lindex [path_cells $path] 0]]
    }
    set swapped 0
    foreach miss $misses {
      lassign $miss endpoint cells
      foreach inst $cells {
        if {[endpoint_setup_slack $endpoint] >= $::env(ECO_SETUP_MARGIN)} break
        incr swapped [swap_faster $inst]
      }
    }
    puts "eco: setup pass $pass, [llength $misses] endpoints under the margin, $swapped cells swapped to a faster threshold voltage"
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

# Cells whose master changed, cells added and cells removed between two snapshots
proc cell_changes {before after} {
  set changed 0
  set added 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr changed
    }
  }
  set removed [expr {[dict size $before] + $added - [dict size $after]}]
  return [list $changed $added $removed]
}

# REPAIR
# With ECO_WIRES at 0 only repairs that keep every wire are made: setup and hold by threshold-voltage swaps alone,
# and no slew repair or hold buffers. A new detailed route of this die takes about as long as its first one.
# A setup repair can undo a hold swap and a hold swap costs setup, so the two run in rounds until a round changes
# no cell.
# The incremental global route takes a swapped cell's nets for changed and drops their wires. It starts after the
# first hold swaps, and with ECO_WIRES at 0 after the last round.
# Slew repair runs in the first round only. A second repair_design in the same incremental global route stops on
# RSZ-0074 (no tree from the global routes), here on a net that no repair had touched.
if {!$::env(ECO_WIRES)} {
  puts "eco: wires kept, so no slew repair and no hold buffers"
}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set round_start [cell_masters]
  hold_by_vt
  set after_hold [cell_masters]
  if {$::env(ECO_WIRES)} {
    if {$round == 1} {
      global_route -start_incremental
      hold_slvt
      repair_design
    }
    setup_by_vt
    repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  } else {
    setup_by_vt
  }
  set hold_changes [cell_changes $round_start $after_hold]
  set repair_changes [cell_changes $after_hold [cell_masters]]
  puts "eco: round $round, cells changed, added and removed by hold swaps $hold_changes, by setup repair $repair_changes"
  set work [expr {$hold_changes ne {0 0 0} || $repair_changes ne {0 0 0}}]
  if {!$work} break
}
if {$work} {
  fail "repairs still changed cells in round $::env(ECO_ROUNDS), the last that ECO_ROUNDS allows"
}
if {!$::env(ECO_WIRES)} {
  global_route -start_incremental
}

# Cells that are new or resized are free to move; the rest are locked where they were routed. A cell that only
# changed its threshold voltage keeps its place and its wires: the L and SL layouts of a cell differ only in the
# threshold implant layers, so their pins are the same shapes.
proc same_footprint {old new} {
  regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_base
  regsub {_ASAP7_75t_(L|SL|R)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}
set changed [dict create]
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne $master && ![same_footprint [dict get $masters $name] $master]} {
    dict set changed $name 1
  } else {
    if {[dict get $masters $name] ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
puts "eco: [dict size $changed] cells added or resized, $swapped cells changed only their threshold voltage"
if {!$::env(ECO_WIRES) && [dict size $changed]} {
  fail "ECO_WIRES is 0, but [dict size $changed] cells were added or resized"
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES
# A net whose pins changed, or whose cells moved, is routed again; every other wire stays.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/11_eco.congestion.rpt} message]} {
  fail "incremental global route: $message"
}

# ROUTE
# With no net to route again, the routed wires stand as they are and the router is not run.
if {$rerouted} {
  detailed_route -output_drc $build/reports/11_eco.drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "eco: no net to route again, detailed route skipped"
  set violations 0
}
puts "router violations: $violations"
if {![design_is_routed]} {
  save_stage 11_eco_failed
  fail "unrouted nets remain"
}
if {$violations} {
  save_stage 11_eco_failed
  fail "$violations router violations, see $build/reports/11_eco.drc.rpt"
}
save_stage 11_eco

# TIMING
report_cells 11_eco
extract_corners 11_eco
report_trees 11_eco
report_corners 11_eco
