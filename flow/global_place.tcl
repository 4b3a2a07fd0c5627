source $::env(FLOW_DIR)/common.tcl
load_stage 4_slices $::env(SDC_FUNC)
hold_slvt

# PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN
source $::env(FLOW_DIR)/scan_stitch.tcl

# CHECKS
estimate_parasitics -placement
check_constraints
report_cells 5_gpl
report_slack 5_gpl
save_stage 5_gpl
