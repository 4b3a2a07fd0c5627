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

# PORT BUFFERS
# Every switching port must meet a buffer of its own. Clock ports get theirs from the clock tree, and unread inputs switch nothing.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] != 1 || ![string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare]} {
  fail "[llength $bare] ports without their own buffer, first [lindex $bare 0]"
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
set electrical $build/reports/7_dpl.electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
set file [open $electrical]
set violations [regexp -all {VIOLATED} [read $file]]
close $file
puts "electrical: $violations slew, capacitance or fanout violations"
if {$violations} {
  fail "electrical violations after repair, see $electrical"
}
report_checks -from [get_ports core_rst_n] -to [get_ports m_luma_tvalid] -format full_clock_expanded -fields {slew cap} -digits 1 > $build/reports/7_dpl.reset_path.txt
save_stage 7_dpl
