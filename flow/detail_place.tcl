source $::env(FLOW_DIR)/common.tcl
load_stage 6_repair $::env(SDC_FUNC)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SLICE DISPLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SLICE_DISPLACEMENT_LIMIT)
set sites [open $build/4_slices.sites]
set report [open $build/reports/7_dpl.slices.txt w]
set worst 0.0
set over 0
set count 0
while {[gets $sites line] >= 0} {
  if {![regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y]} {
    fail "unreadable slice site: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "slice register $name is gone"
  }
  lassign [$inst getLocation] now_x now_y
  set distance [expr {hypot($now_x - $x, $now_y - $y) / $dbu}]
  puts $report [format "%8.3f %s" $distance $name]
  set worst [expr {max($worst, $distance)}]
  incr count
  if {$distance > $limit} {
    incr over
  }
}
close $sites
close $report
puts [format "slices: %d registers, largest displacement %.3f um, %d over %.1f um" $count $worst $over $limit]
if {$over} {
  fail "$over slice registers moved more than $limit um"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# TIMING
estimate_parasitics -placement
check_constraints
report_cells 7_dpl
report_slack 7_dpl
report_checks -from [get_ports core_rst_n] -to [get_ports m_luma_tvalid] -format full_clock_expanded -fields {slew cap} -digits 1 > $build/reports/7_dpl.reset_path.txt
save_stage 7_dpl
