source $::env(FLOW_DIR)/common.tcl
load_stage 5_gpl $::env(SDC_FUNC)
estimate_parasitics -placement

# PORTS AND DESIGN RULES
# The scan enable is freed for this step only, so that its net is buffered like any other.
unset_case_analysis [get_ports scan_en]
hold_slvt
buffer_ports -inputs -outputs
# A 110-load net that repair built with one BUFx10 was 195 ps by placement estimate and 342 ps at FF once routed (run
# r13, limit 320). Wide nets are split here, where they are made, rather than on the estimate's slew.
if {$::env(REPAIR_MAX_FANOUT) > 0} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
# Repair to the limit itself left 102 scan-enable and fanout-tree pins up to 1.5 ps over it after legalization (run
# r14's first start), so a margin is kept here as at global route.
set slew_margin {}
if {$::env(REPAIR_SLEW_MARGIN) > 0} {
  set slew_margin [list -slew_margin $::env(REPAIR_SLEW_MARGIN)]
}
repair_design {*}$slew_margin
set_case_analysis 0 [get_ports scan_en]
report_cells 6_repair_design

# SETUP
# LVT first, then SLVT where LVT falls short.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap
report_cells 6_repair_lvt
report_slack 6_repair_lvt
free_slvt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# PORT DRIVERS
# Port buffers stay LVT. Any that repair moved to SLVT goes back to its LVT twin.
set db [ord::get_db]
set restored 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match "BUF*_ASAP7_75t_SL" $master]} continue
    $inst swapMaster [$db findMaster [regsub {_SL$} $master _L]]
    incr restored
  }
}
puts "port buffers restored to LVT: $restored"
estimate_parasitics -placement

# CHECKS
lassign [report_cells 6_repair] cells area slvt
if {100.0 * $slvt / $cells > $::env(SLVT_LIMIT)} {
  fail "SLVT on [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells, over $::env(SLVT_LIMIT)%"
}
report_slack 6_repair
save_stage 6_repair
