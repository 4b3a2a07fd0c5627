# Hold by path class on one database, so that the loss from global route to the routed layout is seen per class.
# Paths with up to 30 ps of hold slack are read, and those under 5 ps are counted.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/rvt.tcl
read_rvt

read_db $::env(HOLD_DB)
choose_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# PARASITICS
# Global route is run again on a global-route database, since its routes are not kept in the database.
if {$::env(HOLD_SPEF) eq "global_route"} {
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
  set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)
  global_route
  estimate_parasitics -global_routing
} else {
  if {![file exists $::env(HOLD_SPEF)]} {
    fail "no parasitics at $::env(HOLD_SPEF)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
}

# The port budgets take their reference register when the SDC is read, so it is read again on these parasitics.
read_constraints $::env(SDC_FUNC)

# CLASSES
set registers [all_registers -edge_triggered]
set classes [list \
  "input to register" [list -from [all_inputs] -to $registers] \
  "register to register" [list -from $registers -to $registers] \
  "register to output" [list -from $registers -to [all_outputs]]]
set report [open $::env(HOLD_REPORT) w]
foreach corner {fast slow} {
  foreach {class arguments} $classes {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 30.0 {*}$arguments]
    set worst ""
    set under 0
    set near 0
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [$path pin]]
      }
      if {$slack < 5} {
        incr near
      }
      if {$slack < 0} {
        incr under
      }
    }
    if {$worst eq ""} {
      set line [format "%s: %s %s, no endpoint under 30 ps" $::env(HOLD_STAGE) $corner $class]
    } else {
      set line [format "%s: %s %s, worst hold %.1f ps at %s, %d endpoints under 5 ps, %d under 0" \
        $::env(HOLD_STAGE) $corner $class $worst $end $near $under]
    }
    puts $line
    puts $report $line
  }
}
close $report
