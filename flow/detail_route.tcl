source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
set ::clock_tree_built 1
load_stage 9_grt $::env(SDC_FUNC)

# ROUTE
# ASAP7 has no antenna rules, so no antenna repair follows.
# The router stops after iteration 8. On run r18 it reached 5 metal spacing markers there and kept them through
# iterations 9 and 10, each about 10 minutes on one core. The markers that are left are judged by the next stage
# (ROUTER MARKERS in flow/back_end.mk). A marker report is written after each iteration.
set end_iter 9
detailed_route -output_drc $build/reports/10_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iter \
  -verbose 1
puts "router violations: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
  save_stage 10_route_failed
  fail "unrouted nets remain"
}
save_stage 10_route_drc
