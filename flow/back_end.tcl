# CLOCK ARRIVALS
# Times are in ps, midway between early and late, as sign-off takes them.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set clock [lindex [dict keys $times] 0]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc iterm_arrival {iterm corner} {
  return [arrival [sta::find_pin [$iterm getName]] $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAMS AND THEIR BANK REGISTERS
proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found $inst
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The flops that drive an SRAM's inputs, found through the buffers that repair put between them. They are sorted by
# name: a database handle is a memory address, and its order changes from run to run.
proc bank_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set block [ord::get_db_block]
  return [lmap name [lsort -unique $registers] {$block findInst $name}]
}

proc sram_advance {sram corner} {
  set times {}
  foreach register [bank_registers $sram] {
    lappend times [iterm_arrival [$register findITerm CLK] $corner]
  }
  return [expr {[mean $times] - [iterm_arrival [$sram findITerm clk] $corner]}]
}

# REPORTS
proc report_trees {stage} {
  global build
  set lines {}
  dict for {clock pins} [::clock_arrival::latencies fakeram_256x128] {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
      set times [lsort -real $times]
      set low [lindex $times 0]
      set high [lindex $times end]
      lappend lines [format "%s: %s %s, %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
        $stage $clock $corner [llength $times] [mean $times] $low $high [expr {$high - $low}]]
    }
  }
  foreach sram [srams] {
    if {[[$sram findITerm clk] getNet] eq "NULL"} continue
    lappend lines [format "%s: %s clock %.1f ps (slow) and %.1f ps (fast) ahead of its %d bank registers" \
      $stage [$sram getName] [sram_advance $sram slow] [sram_advance $sram fast] [llength [bank_registers $sram]]]
  }
  set file [open $build/reports/$stage.clock.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

proc report_corners {stage} {
  global build
  set file $build/reports/$stage.corners.txt
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  set report [open $file w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# PARASITICS
# One set of extraction rules serves both corners. The SPEF is read for each corner, or the fast one keeps estimates.
# Should extraction fail, timing falls back to global-route estimates, and the report says so.
proc extract_corners {stage} {
  global build
  define_process_corner -ext_model_index 0 X
  file delete $build/$stage.spef
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "$stage: extraction failed ($message)"
  } else {
    write_spef $build/$stage.spef
  }
  if {![file exists $build/$stage.spef]} {
    puts "$stage: no extracted parasitics, timing below is from global-route estimates"
    estimate_parasitics -global_routing
    return estimated
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
  puts "$stage: parasitics extracted with [file tail $::env(RCX_RULES)]"
  return extracted
}
