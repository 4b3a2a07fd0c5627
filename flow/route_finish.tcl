source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
set ::clock_tree_built 1
load_stage 10_route_repaired $::env(SDC_FUNC)
if {![design_is_routed]} {
  fail "unrouted nets remain"
}
save_stage 10_route

# TIMING
report_cells 10_route
extract_corners 10_route
report_trees 10_route
report_corners 10_route
