source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_markers.tcl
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
# An empty ECO_EDIT changes no cell: only the nets named in ECO_REROUTE_NETS are routed again.
timed change {
  if {$::env(ECO_EDIT) ne ""} {
    source $::env(ECO_EDIT)
  }
}
timed legalize {
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES
# A net whose pins changed, or one of whose cells is new or moved, loses its wires, and so does each net named in the
# file ECO_REROUTE_NETS, one name a line, if one is given. Every other net keeps them. With ECO_DEFAULT_RULE at 1 a
# named net loses its non-default rule, since the double spacing that the tree builder gives clock root nets is what
# kept the router's last markers on them in a crowd of clock gates (run r19).
set named [dict create]
if {$::env(ECO_REROUTE_NETS) ne ""} {
  set file [open $::env(ECO_REROUTE_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      fail "$::env(ECO_REROUTE_NETS): $name is not a signal net"
    }
    dict set named [$net getName] 1
    if {$::env(ECO_DEFAULT_RULE) && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "eco_wires: [$net getName] is routed with the default rule"
    }
  }
  close $file
  if {![dict size $named]} {
    fail "$::env(ECO_REROUTE_NETS) names no net"
  }
}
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
  if {[dict exists $named $name]} {
    set touched 1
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

# ROUTER VIEW
# In an incremental route the detailed router still builds every routing tile that holds a wire, although it routes
# only the nets without wires, and every net's route guides go through track assignment. ECO_ROUTE_SCOPE sets what
# it sees of the nets that keep their wires:
#   all     every wire and route guide
#   guides  every wire, and the route guides of the rerouted nets only
#   window  the wires and guides of the nets that come within ECO_WINDOW_MARGIN um of a rerouted net
# Whatever is held back is put back after the route: a wire is detached from its net and attached again, so that it
# is the same object, and a guide is made again from its saved box and layers.
# A net's extent is the box of its guides and pin cells, since a routed wire stays within a worker of its guides.
# The margin covers a router worker at its largest clip size (25 gcells of 0.57 um) around a rerouted net, plus
# such a stray wire.
set scope $::env(ECO_ROUTE_SCOPE)
if {$scope ni {all guides window}} {
  fail "ECO_ROUTE_SCOPE is $scope, not all, guides or window"
}

proc net_extent {net} {
  set box {}
  set rects {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach iterm [$net getITerms] {
    set rect [[$iterm getInst] getBBox]
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach rect $rects {
    if {$box eq ""} {
      set box $rect
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
        [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
    }
  }
  return $box
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] \
    && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}]
}

set keep [dict create]
foreach name $rerouted {
  dict set keep $name 1
}
set margin [expr {round($::env(ECO_WINDOW_MARGIN) * [$block getDbUnitsPerMicron])}]
set windows {}
if {$scope eq "window"} {
  foreach name $rerouted {
    lassign [net_extent [$block findNet $name]] xl yl xh yh
    lappend windows [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
  }
}

# The router writes back every wire it has read, and on nets with a non-default rule it drops the TAPER of their
# default-width pieces (run r13: 60 clock nets). A copy of each wire in view is kept detached and attached after the
# route in place of the one written back; the iterations that run rip up no net with wires.
set scratch [odb::dbNet_create $block eco_wires_scratch]
set copied_wires [dict create]
proc keep_copy {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set copy [odb::dbWire_create $::scratch]
  $copy append $wire
  $copy detach
  dict set ::copied_wires [$net getName] $copy
}

set saved_guides [dict create]
set hidden_wires [dict create]
set guides_kept 0
timed view {
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {$net eq $scratch} continue
    set guides [$net getGuides]
    if {[dict exists $keep $name]} {
      incr guides_kept [llength $guides]
      continue
    }
    if {$scope eq "all"} {
      incr guides_kept [llength $guides]
      keep_copy $net
      continue
    }
    if {$scope eq "window"} {
      set extent [net_extent $net]
      set near 0
      foreach window $windows {
        if {$extent ne "" && [overlaps $extent $window]} {
          set near 1
          break
        }
      }
      if {$near} {
        incr guides_kept [llength $guides]
        keep_copy $net
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $wire detach
        dict set hidden_wires $name $wire
      }
    }
    if {$scope eq "guides"} {
      keep_copy $net
    }
    if {![llength $guides]} continue
    set boxes {}
    foreach guide $guides {
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper]]
    }
    dict set saved_guides $name $boxes
    $net clearGuides
  }
}
odb::dbNet_destroy $scratch
set guides_saved 0
dict for {name boxes} $saved_guides {
  incr guides_saved [llength $boxes]
}
set view_line "router view $scope: route guides of $guides_kept seen, $guides_saved held back;\
  wires of [dict size $hidden_wires] nets held back, [dict size $copied_wires] kept as copies"
puts "eco_wires: $view_line"

# ROUTE
# The router's checker finds markers in a routed database read back from disk, which the router that wrote it did not
# count: drt::check_drc on run r13's route found 1,196 (Metal Spacing, EOL keep-out, corner spacing, min width), and
# the first ECO iteration found 201 in the window around three hold buffers. Left to run, the router rips up
# untouched nets to clear them, and in the third iteration it stopped on DRT-1231 (a pin without an access point).
# The route therefore ends at ECO_ROUTE_END_ITER, before the first iteration that rips up nets with wires, and a
# marker counts against the change only when one of its sources is a rerouted net or a new or moved cell.
set violations 0
set markers_other 0
if {[llength $rerouted]} {
  timed detailed_route {
    detailed_route -output_drc $eco_build/drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)
  }
  set markers [read_markers $eco_build/drc.rpt]
  if {[llength $markers] != [drt::detailed_route_num_drvs]} {
    fail "[llength $markers] markers in $eco_build/drc.rpt, the router counted [drt::detailed_route_num_drvs]"
  }
  lassign [sort_markers $markers $keep $moved $eco_build/markers.txt] violations markers_other
} else {
  puts "eco_wires: no net to route again, detailed route skipped"
}
timed view_back {
  dict for {name wire} [dict merge $hidden_wires $copied_wires] {
    $wire attach [$block findNet $name]
  }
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
puts "router violations: $violations on rerouted nets or new cells, $markers_other other markers"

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
puts $report $view_line
puts $report "router violations: $violations on rerouted nets or new cells, $markers_other other markers (markers.txt)"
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
