source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
set ::clock_tree_built 1
load_stage 8_cts $::env(SDC_FUNC)

# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)

# ROUTE
if {[catch {global_route -congestion_report_file $build/reports/9_grt.congestion.rpt -verbose} message]} {
  fail "global route: $message"
}

# REPAIR
# Routed wires are longer than the placement estimate, so slew and timing are repaired again on global-route parasitics.
estimate_parasitics -global_routing

# PORT BUDGETS
# The SDC ties each port budget to the register nearest the mean clock arrival at the time it is read, as sign-off
# does after extraction. Read at load, it took a register that was 6.8 ps later at FF than sign-off's (run r14,
# scan_in[14]), so it is read again on these parasitics and after the balance.
read_constraints $::env(SDC_FUNC)
report_corners 9_grt_routed
report_trees 9_grt_routed

# CLOCK BALANCE
# With CLOCK_ROUTED_SKEW above 0 the designed tree is balanced again on global-route parasitics.
if {$::env(CLOCK_ROUTED_SKEW) > 0} {
  source $::env(FLOW_DIR)/balance_grt.tcl
  balance_routed_clock 9_grt
  balance_clock_gap 9_grt
  read_constraints $::env(SDC_FUNC)
  report_trees 9_grt_balanced
}

hold_slvt
set slew_margin {}
if {$::env(ROUTE_SLEW_MARGIN) > 0} {
  set slew_margin [list -slew_margin $::env(ROUTE_SLEW_MARGIN)]
}
repair_design {*}$slew_margin
set holds_before [llength [get_cells -quiet hold*]]
free_slvt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_slvt
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
puts "hold buffers added: [expr {[llength [get_cells -quiet hold*]] - $holds_before}]"
if {$::env(PORT_HOLD_MARGIN) > $::env(HOLD_MARGIN)} {
  repair_port_hold 9_grt -global_routing
}
global_route -start_incremental
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/9_grt.congestion_repair.rpt} message]} {
  fail "incremental global route: $message"
}

# CHECKS
estimate_parasitics -global_routing
check_constraints
lassign [report_cells 9_grt] cells area slvt
if {100.0 * $slvt / $cells > $::env(SLVT_LIMIT)} {
  fail "SLVT on [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells, over $::env(SLVT_LIMIT)%"
}
report_trees 9_grt
report_corners 9_grt
save_stage 9_grt
