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
  lappend lines [format "%s: %d hold endpoints under 0 ps; %d hold buffers, %d port hold buffers" $stage \
    [sta::endpoint_violation_count min] [llength [get_cells -quiet hold*]] [llength [get_cells -quiet port_hold*]]]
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

# PORT HOLD
# Input port paths lose more hold than register paths between global route and sign-off, because their budgets count
# from the registers' mean clock arrival, which the route moves. After the general repair they get PORT_HOLD_MARGIN,
# met by delay buffers in front of the register pin that ends each path, where that pin has the setup room.
proc repair_port_hold {stage parasitics} {
  set added 0
  set inputs [all_inputs -no_clocks]
  for {set round 1} {$round <= 8} {incr round} {
    set pins {}
    foreach corner {fast slow} {
      foreach path [find_timing_paths -from $inputs -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(PORT_HOLD_MARGIN)] {
        lappend pins [get_property $path endpoint]
      }
    }
    set by_name {}
    foreach pin $pins {
      dict set by_name [get_full_name $pin] $pin
    }
    set buffered 0
    foreach name [lsort [dict keys $by_name]] {
      set pin [dict get $by_name $name]
      if {[get_property $pin slack_max] < $::env(PORT_HOLD_SETUP_ROOM)} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(PORT_HOLD_BUFFER) -load_pins $pin -buffer_name port_hold_${stage}_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
      incr buffered
    }
    estimate_parasitics $parasitics
    if {!$buffered} break
  }
  puts "port hold buffers added: $added"
}

# CLOCK BALANCE
# The taps of the clock trunk see the same trunk, but the local trees below them differ in depth, and gated registers
# sit one clock gate further down. Registers are grouped by the net that clocks them, and the target is the latest
# group at the first round. A net of the tree is delayed when its latest group falls short of the target by more than
# a buffer's delay less CLOCK_LEAF_TOLERANCE and its parent net does not, so that one change serves a whole early
# branch. It gets as many delay buffers in front of its driver as its shortfall holds at the buffer delay that nine
# in ten of the buffers so far stay under, so that it does not overshoot.
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set gate [$driver getInst]
  foreach pin {A CLK} {
    set input [$gate findITerm $pin]
    if {$input ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

# A delay buffer in front of a clock input, on a clock net of its own
proc insert_clock_pad {input master name x y} {
  set block [ord::get_db_block]
  set net [$input getNet]
  $input disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $input connect $output
  return $buffer
}

proc balance_clock {stage parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance $::env(CLOCK_LEAF_TOLERANCE)
  set pad_delay $::env(CLOCK_PAD_DELAY)
  set pads {}
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set latest -1e9
    set group_latency [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      dict lappend group_latency [[$iterm getNet] getName] [arrival $pin slow]
    }
    set latest_below [dict create]
    set earliest 1e9
    dict for {name times} $group_latency {
      set time [mean $times]
      set latest [expr {max($latest, $time)}]
      set earliest [expr {min($earliest, $time)}]
      set net [$block findNet $name]
      while {$net ne "NULL" && [$net getName] ne "core_clk"} {
        set key [$net getName]
        if {![dict exists $latest_below $key] || [dict get $latest_below $key] < $time} {
          dict set latest_below $key $time
        }
        set net [parent_net $net]
      }
    }
    if {$round == 1} {
      set target $latest
    }

    set early {}
    set threshold [expr {max($tolerance, $pad_delay - $tolerance)}]
    dict for {name time} $latest_below {
      if {$target - $time <= $threshold} continue
      set parent [parent_net [$block findNet $name]]
      if {$parent ne "NULL" && [dict exists $latest_below [$parent getName]] && \
        $target - [dict get $latest_below [$parent getName]] > $threshold} continue
      lappend early $name
    }
    puts [format "%s clock balance: round %d, %d register groups from %.1f to %.1f ps, target %.1f ps, %d early branches" \
      $stage $round [dict size $group_latency] $earliest $latest $target [llength $early]]
    if {![llength $early]} break

    foreach name [lsort $early] {
      set gate [[net_driver [$block findNet $name]] getInst]
      set input [$gate findITerm A]
      if {$input eq "NULL"} {
        set input [$gate findITerm CLK]
      }
      set count [expr {int(($target - [dict get $latest_below $name] + $tolerance) / $pad_delay)}]
      lassign [$input getAvgXY] found x y
      for {set pad 0} {$pad < $count} {incr pad} {
        lappend pads [insert_clock_pad $input $::env(CTS_DELAY_BUFFER) clock_pad_${stage}_[llength $pads] $x $y]
      }
    }
    estimate_parasitics -$parasitics

    if {![llength $pads]} continue
    set delays {}
    foreach buffer $pads {
      lappend delays [expr {[iterm_arrival [$buffer findITerm Y] slow] - [iterm_arrival [$buffer findITerm A] slow]}]
    }
    set delays [lsort -real $delays]
    set pad_delay [lindex $delays [expr {int(0.9 * ([llength $delays] - 1))}]]
  }
  puts [format "%s clock balance: %d delay buffers of %.1f ps" $stage [llength $pads] $pad_delay]
}
