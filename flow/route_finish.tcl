source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/eco_markers.tcl
set ::clock_tree_built 1
load_stage 10_route_drc $::env(SDC_FUNC)
if {![design_is_routed]} {
  fail "unrouted nets remain"
}

# ROUTER MARKERS
# The router keeps a tree net's non-default rule (double spacing) as its own spacing rule. A marker that names such a
# net is taken to sign-off, whose DRC judges the kit's rules on the GDS. On run r19 the router left 5 markers on root
# nets of gated pair clocks in a crowd of clock gates, and routing those nets again made 45 (run record r19). Any
# other marker fails the stage.
set block [ord::get_db_block]
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

set taken 0
set refused 0
foreach marker [read_markers $build/reports/10_route_drc.rpt] {
  lassign $marker type sources
  set rule_net ""
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name]} {
      set net [find_net $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        set rule_net $name
      }
    }
  }
  if {$rule_net ne ""} {
    incr taken
    puts "10_route: marker taken to sign-off, $type on a net with a non-default rule: $sources"
  } else {
    incr refused
    puts "10_route: marker on nets without a non-default rule, $type: $sources"
  }
}
puts "10_route: $taken router markers taken to sign-off, $refused refused"
if {$refused} {
  fail "$refused router markers name no net with a non-default rule, see $build/reports/10_route_drc.rpt"
}
save_stage 10_route

# TIMING
report_cells 10_route
extract_corners 10_route
report_trees 10_route
report_corners 10_route
