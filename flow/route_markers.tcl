# ROUTER MARKERS TO REPAIR
# tclsh flow/route_markers.tcl REPORT COUNT NETS
# Reads the router's last marker report, checks that it holds COUNT markers (the router's own count, from its log),
# and writes the signal nets named in them to NETS, one a line, sorted. A marker that names no signal net, only
# cells, obstructions or supplies, cannot be repaired by routing again, and fails. So does a report that is missing
# or that holds another count.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/eco_markers.tcl

lassign $argv report count nets_file
if {[llength $argv] != 3 || ![string is integer -strict $count]} {
  puts "route_markers: usage: route_markers.tcl REPORT COUNT NETS"
  exit 1
}
if {![file readable $report]} {
  puts "route_markers: FAIL, no report $report"
  exit 1
}
if {[catch {read_markers $report} markers]} {
  puts "route_markers: FAIL, $markers"
  exit 1
}
if {[llength $markers] != $count} {
  puts "route_markers: FAIL, [llength $markers] markers in $report, the router counted $count"
  exit 1
}
set nets [dict create]
set bad 0
foreach marker $markers {
  lassign $marker type sources
  set own {}
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
      lappend own $name
    }
  }
  if {![llength $own]} {
    puts "route_markers: $type names no signal net: $sources"
    incr bad
  }
  foreach name $own {
    dict set nets $name 1
  }
  puts "route_markers: $type: $sources"
}
if {$bad} {
  puts "route_markers: FAIL, $bad markers name no signal net"
  exit 1
}
set file [open $nets_file w]
foreach name [lsort [dict keys $nets]] {
  puts $file $name
}
close $file
puts "route_markers: [llength $markers] markers, [dict size $nets] nets to route again"
