source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
set ::clock_tree_built 1
load_stage 9_grt $::env(SDC_FUNC)

# ROUTE
# ASAP7 has no antenna rules, so no antenna repair follows.
detailed_route -output_drc $build/reports/10_route.drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
if {![design_is_routed]} {
  save_stage 10_route_failed
  fail "unrouted nets remain"
}
if {$violations} {
  save_stage 10_route_failed
  fail "$violations router violations, see $build/reports/10_route.drc.rpt"
}
save_stage 10_route

# TIMING
report_cells 10_route
extract_corners 10_route
report_trees 10_route
report_corners 10_route
