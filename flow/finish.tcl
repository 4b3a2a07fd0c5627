source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/rvt.tcl
read_rvt
set ::clock_tree_built 1
load_stage 11_eco $::env(SDC_FUNC)
report_cells final

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# TIMING
extract_corners final
check_constraints
report_trees final
report_corners final
