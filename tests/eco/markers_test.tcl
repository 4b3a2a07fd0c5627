# Sorts a hand-written router report with one marker on a new cell, two on rerouted nets (one of them with an
# escaped bus name) and one on kept nets only, and fails unless three count against the change. The rerouted names
# are given as the database gives them, with escaped brackets.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/eco_markers.tcl

set rerouted [dict create hold_net_1 1 {hold\[2\]} 1]
set moved [dict create port_hold_eco_0 1]
if {[llength $argv]} {
  set report [lindex $argv 0]
} else {
  set report $root/tests/cases/eco/markers.rpt
}
set list_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] markers_test.txt]
set markers [read_markers $report]
lassign [sort_markers $markers $rerouted $moved $list_file] change other
puts "markers: $change of the change, $other other"
if {$change != 3 || $other != 1} {
  puts "markers_test: FAIL, expected 3 of the change and 1 other"
  exit 1
}
puts "markers_test: ok"
