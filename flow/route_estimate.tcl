source $::env(FLOW_DIR)/common.tcl
load_stage 7_dpl $::env(SDC_FUNC)

# A global route of the placed cells, for congestion only. Nothing is saved.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build/reports/7_dpl.congestion.rpt -verbose
