source $::env(FLOW_DIR)/common.tcl
set mode $::env(MODE)
load_stage 7_dpl constraints/$mode.sdc
estimate_parasitics -placement

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so shift is timed here with the enable free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set file $build/reports/7_dpl.$mode.txt
set setup [sta::worst_slack -corner slow -max]
set setup_total [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast, before the clock tree)" $mode $setup $setup_total $hold]
puts $summary
set clean [check_setup -verbose]
check_setup -verbose > $file
set report [open $file a]
puts $report $summary
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
if {!$clean} {
  puts "$mode: check_setup is not clean, see $file"
}
