source $::env(FLOW_DIR)/common.tcl
load_stage 3_pdn $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stages {ref_q sum_a_q sum_b_q acc_q}

# REGISTERS
# Each lane register bit is found by name, and its bits are ordered by their indices.
set bits {}
set lanes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\.u_(cm|mc)_array\.g_lane\[(\d+)\]\.u_lane\.(ref_q|sum_a_q|sum_b_q|acc_q)((?:\[\d+\])*)} $name -> array lane stage index]} continue
  set key [regsub -all {\D+} $index " "]
  dict lappend bits "$array $lane $stage" [list [string trim $key] $inst]
  dict set lanes $array $lane 1
}

proc compare_index {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq "" || $y eq ""} {
      return [expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}]
    }
    if {$x != $y} {
      return [expr {$x - $y}]
    }
  }
  return 0
}

foreach array {cm mc} {
  if {![dict exists $lanes $array]} {
    fail "no lane registers of the $array array"
  }
  foreach lane [dict keys [dict get $lanes $array]] {
    foreach stage $stages {
      if {![dict exists $bits "$array $lane $stage"]} {
        fail "lane $lane of the $array array has no $stage"
      }
    }
  }
}

# AREAS
# The color-to-mono array stands above the mono banks, the mono-to-color array above the color banks.
proc bank_span {pattern} {
  global block
  set low ""
  set high ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
    set top [$box yMax]
  }
  return [list $low $high $top]
}

# ROWS
set row_height 0
set site_width 0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_origin [[$block getCoreArea] xMin]

set blockers {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend blockers [$box yMin] [list [$box xMin] [$box xMax]]
}

# The column keeps room for the largest scan flop, so a later upsize overlaps no fixed cell.
set widest 0
foreach master {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
  set widest [expr {max($widest, [[[ord::get_db] findMaster $master] getWidth])}]
}

proc column_fits {x ys} {
  global segments blockers widest
  foreach y $ys {
    if {![dict exists $segments $y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $segments $y] {
      if {$x >= [lindex $segment 0] && $x + $widest <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $blockers $y]} {
      foreach box [dict get $blockers $y] {
        if {$x < [lindex $box 1] && [lindex $box 0] < $x + $widest} {
          return 0
        }
      }
    }
  }
  return 1
}

# The lane's columns move together, so a tap in the way shifts the whole group.
proc find_group {x ys count pitch} {
  global site_width row_origin
  set x [expr {$row_origin + round(double($x - $row_origin) / $site_width) * $site_width}]
  set pitch [expr {round(double($pitch) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach start [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set columns {}
      for {set c 0} {$c < $count} {incr c} {
        set column [expr {$start + $c * $pitch}]
        if {![column_fits $column $ys]} break
        lappend columns $column
      }
      if {[llength $columns] == $count} {
        return $columns
      }
    }
  }
  fail "no free columns near x = [expr {double($x) / $::dbu}] um"
}

proc row_orient {y} {
  global segments
  return [lindex [dict get $segments $y] 0 2]
}

# COLUMNS
# Rows are counted from the bottom of each lane: the lane input, the two adder stages, then the ring.
set columns $::env(SLICE_COLUMNS)
set gap $::env(SLICE_STAGE_GAP)
set column_gap [expr {round($::env(SLICE_COLUMN_GAP) * $dbu)}]
set base_offset [expr {round($::env(SLICE_BASE_OFFSET) * $dbu)}]
set sites [open $build/4_slices.sites w]
set placed 0
foreach {array pattern} {cm *mono* mc *color*} {
  lassign [bank_span $pattern] low high top
  set lane_list [lsort -integer [dict keys [dict get $lanes $array]]]
  set pitch [expr {double($high - $low) / [llength $lane_list]}]
  set y_base [expr {(($top + $base_offset) / $row_height + 1) * $row_height}]

  foreach lane $lane_list {
    set row_count 0
    set rows {}
    foreach stage $stages {
      set count [llength [dict get $bits "$array $lane $stage"]]
      set stage_rows [expr {($count + $columns - 1) / $columns}]
      dict set rows $stage $row_count
      incr row_count [expr {$stage_rows + $gap}]
    }
    set ys {}
    for {set r 0} {$r < $row_count - $gap} {incr r} {
      lappend ys [expr {$y_base + $r * $row_height}]
    }

    set column_pitch [expr {$widest + $column_gap}]
    set lane_x [expr {$low + ($lane + 0.5) * $pitch - ($columns * $column_pitch - $column_gap) / 2.0}]
    set column_x [find_group [expr {round($lane_x)}] $ys $columns $column_pitch]
    foreach x $column_x {
      foreach y $ys {
        dict lappend blockers $y [list $x [expr {$x + $widest}]]
      }
    }

    foreach stage $stages {
      set ordered [lsort -command compare_index [dict get $bits "$array $lane $stage"]]
      set i 0
      foreach entry $ordered {
        set inst [lindex $entry 1]
        set x [lindex $column_x [expr {$i % $columns}]]
        set y [expr {$y_base + ([dict get $rows $stage] + $i / $columns) * $row_height}]
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $sites "[$inst getName] $x $y"
        incr i
        incr placed
      }
    }
  }
  puts [format "slices: %s array, %d lanes, %.2f um apart, from y = %.2f um" $array [llength $lane_list] [expr {$pitch / $dbu}] [expr {double($y_base) / $dbu}]]
}
close $sites
puts "slices: $placed registers fixed"

save_stage 4_slices
