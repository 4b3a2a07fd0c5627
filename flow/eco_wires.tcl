source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rvt.tcl
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build
set step_times {}

proc timed {step script} {
  set start [clock milliseconds]
  uplevel 1 $script
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::step_times [list $step $seconds]
  puts [format "eco_wires: %s took %.1f s" $step $seconds]
}

# LOAD
timed load {
  read_rvt
  read_db $::env(ECO_DB)
  foreach vt {L SL R} {
    if {[[ord::get_db] findLib asap7sc7p5t_28_${vt}_1x_220121a] eq "NULL"} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
  }
  choose_cells
  set_parasitics
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_constraints $::env(SDC_FUNC)
  if {$::env(ECO_SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}

# SNAPSHOT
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

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set block [ord::get_db_block]
timed snapshot {
  set pins_before [dict create]
  foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  write_def $eco_build/before.def
}

# FILL
# Fill takes every free site, so it is removed for legalization and placed again after the route, as the finish
# stage places it.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
  puts "eco_wires: $fillers fill cells removed"
}

# CHANGE
# Every cell is locked where it was routed, so that legalization moves only the cells that the change adds.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
timed change {
  source $::env(ECO_EDIT)
}
timed legalize {
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES
# A net whose pins changed, or one of whose cells is new or moved, loses its wires. Every other net keeps them.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set rerouted [lsort $rerouted]
puts "eco_wires: [dict size $moved] cells new or moved, [llength $rerouted] nets to route again"
set file [open $eco_build/rerouted.nets w]
puts $file [join $rerouted \n]
close $file

# GLOBAL ROUTE
timed global_route {
  if {[catch {global_route -end_incremental -congestion_report_file $eco_build/congestion.rpt} message]} {
    fail "incremental global route: $message"
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# GUIDES
# With ECO_ROUTE_GUIDES at changed, the router reads the guides of the rerouted nets only. The guides of the other
# nets are put back after the route, so that the database written is the one read apart from the change.
set saved_guides [dict create]
set guides_kept 0
if {$::env(ECO_ROUTE_GUIDES) ni {changed all}} {
  fail "ECO_ROUTE_GUIDES is $::env(ECO_ROUTE_GUIDES), not changed or all"
}
set keep [dict create]
foreach name $rerouted {
  dict set keep $name 1
}
timed guides_off {
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {![llength $guides]} continue
    if {[dict exists $keep [$net getName]]} {
      incr guides_kept [llength $guides]
      continue
    }
    if {$::env(ECO_ROUTE_GUIDES) eq "all"} continue
    set boxes {}
    foreach guide $guides {
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper]]
    }
    dict set saved_guides [$net getName] $boxes
    $net clearGuides
  }
}
set guides_saved 0
dict for {name boxes} $saved_guides {
  incr guides_saved [llength $boxes]
}
puts "eco_wires: route guides of $guides_kept on rerouted nets, $guides_saved of other nets held back"

# ROUTE
if {[llength $rerouted]} {
  timed detailed_route {
    detailed_route -output_drc $eco_build/drc.rpt -verbose 1
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "eco_wires: no net to route again, detailed route skipped"
  set violations 0
}
timed guides_back {
  dict for {name boxes} $saved_guides {
    set net [$block findNet $name]
    foreach box $boxes {
      lassign $box layer via_layer rect congested jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      if {$jumper} {
        $guide setIsJumper 1
      }
    }
  }
}
set routed [design_is_routed]
puts "router violations: $violations"

# FILL AGAIN
if {$fillers} {
  timed fill {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
  }
}

# OUTPUTS
timed write {
  if {$violations || !$routed} {
    write_db $eco_build/eco_wires_failed.odb
  } else {
    write_db $eco_build/eco_wires.odb
  }
  write_def $eco_build/after.def
}

set report [open $eco_build/eco_wires.rpt w]
puts $report "input: $::env(ECO_DB)"
puts $report "change: $::env(ECO_EDIT)"
puts $report "fill cells removed and placed again: $fillers"
puts $report "nets routed again: [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
puts $report "route guides: $guides_kept on rerouted nets, $guides_saved of other nets held back from the router"
puts $report "router violations: $violations"
puts $report "design_is_routed: $routed"
foreach step $step_times {
  puts $report [format "step %-15s %9.1f s" {*}$step]
}
close $report

if {!$routed} {
  fail "unrouted nets remain"
}
if {$violations} {
  fail "$violations router violations, see $eco_build/drc.rpt"
}
puts "eco_wires: [llength $rerouted] nets routed again, 0 violations"
