# ROUTER MARKERS
# {type sources} for each marker of a detailed-route report.
proc read_markers {file} {
  set markers {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers [list $type {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      if {![llength $markers]} {
        error "$file: sources before the first violation type"
      }
      lset markers end 1 [string map {\\ {}} $sources]
    }
  }
  close $handle
  return $markers
}

# A marker belongs to the change when one of its sources is a rerouted net or a new or moved cell. Each marker is
# written to the list file, and the counts of the change's and the other markers are returned.
# The database escapes the brackets of bus names (hold\[2\]) and the marker sources have lost the backslashes, so
# names are compared without them.
proc sort_markers {markers rerouted moved list_file} {
  set change 0
  set other 0
  set plain [dict create]
  foreach name [dict keys $rerouted] {
    dict set plain [string map {\\ {}} $name] 1
  }
  set rerouted $plain
  set plain [dict create]
  foreach name [dict keys $moved] {
    dict set plain [string map {\\ {}} $name] 1
  }
  set moved $plain
  set file [open $list_file w]
  foreach marker $markers {
    lassign $marker type sources
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $rerouted $name]} {
        set ours 1
      } elseif {[regexp {^inst:(.*)$} $source -> name] && [dict exists $moved $name]} {
        set ours 1
      }
    }
    if {$ours} {
      incr change
      puts $file "change: $type: $sources"
    } else {
      incr other
      puts $file "other: $type: $sources"
    }
  }
  close $file
  return [list $change $other]
}
