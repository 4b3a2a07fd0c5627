# ROUTED CLOCK BALANCE
# Global-route parasitics move whole branches of the tree against the placement estimate that balance_clock used. Here
# every register clock pin of core_clk is brought into a window CLOCK_ROUTED_SKEW wide, placed where it leaves the
# fewest register groups outside. A branch is changed at its highest net whose pins fit the window and whose parent net
# spans more than the window. The change is a resize of a delay buffer of that branch or of the net's leaf driver, or a
# delay buffer in front of the net's driver, or a pair of these, whichever lands nearest the middle of the shift the
# branch can take. The delays below are the mean changes at the slow corner measured at global route on run r12's
# tree, 6 or 7 branches each; the rounds correct the error of the mean.
set clock_pad_delays {
  BUFx2_ASAP7_75t_L 20.1
  BUFx3_ASAP7_75t_L 17.5
  BUFx4_ASAP7_75t_L 25.0
  BUFx5_ASAP7_75t_L 21.2
  BUFx6f_ASAP7_75t_L 14.9
  BUFx8_ASAP7_75t_L 22.9
}
set clock_leaf_delays {
  BUFx4_ASAP7_75t_L 12.1
  BUFx6f_ASAP7_75t_L -4.3
  BUFx8_ASAP7_75t_L 0.0
  BUFx12_ASAP7_75t_L -3.3
}
set clock_new_pads [dict keys $clock_pad_delays]

proc is_pad {inst} {
  return [string match clock_pad_* [$inst getName]]
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# Actions are {resize inst cell delay}, {remove inst {} delay} and {pad inst cell delay}.
proc branch_actions {net} {
  global clock_pad_delays clock_leaf_delays clock_new_pads
  set driver [[net_driver $net] getInst]
  set actions {}
  set master [[$driver getMaster] getName]
  if {![is_pad $driver] && [dict exists $clock_leaf_delays $master] && [sink_count $net] >= 10} {
    dict for {cell delay} $clock_leaf_delays {
      if {$cell ne $master} {
        lappend actions [list resize $driver $cell [expr {$delay - [dict get $clock_leaf_delays $master]}]]
      }
    }
  }
  set inst $driver
  while {[is_pad $inst]} {
    set master [[$inst getMaster] getName]
    dict for {cell delay} $clock_pad_delays {
      if {$cell ne $master} {
        lappend actions [list resize $inst $cell [expr {$delay - [dict get $clock_pad_delays $master]}]]
      }
    }
    lappend actions [list remove $inst {} [expr {-[dict get $clock_pad_delays $master]}]]
    set above [[$inst findITerm A] getNet]
    if {[sink_count $above] != 1} break
    set inst [[net_driver $above] getInst]
  }
  foreach cell $clock_new_pads {
    lappend actions [list pad $driver $cell [dict get $clock_pad_delays $cell]]
  }
  return $actions
}

# The cheapest single action or pair in the shift range, nearest its middle; an empty list if none is in range.
proc choose_actions {net low high} {
  return [choose_from [branch_actions $net] $low $high]
}

proc choose_from {singles low high} {
  set choices {}
  foreach action $singles {
    lappend choices [list $action]
  }
  foreach first $singles {
    foreach second $singles {
      if {[lindex $first 0] eq "pad" && [lindex $second 0] eq "pad"} continue
      if {[lindex $first 1] eq [lindex $second 1] && [lsort [list [lindex $first 0] [lindex $second 0]]] ne {pad resize}} continue
      if {[string compare $first $second] >= 0} continue
      lappend choices [list $first $second]
    }
  }
  set middle [expr {($low + $high) / 2.0}]
  set best {}
  set best_score 1e9
  foreach choice $choices {
    set shift 0.0
    set added 0
    foreach action $choice {
      set shift [expr {$shift + [lindex $action 3]}]
      if {[lindex $action 0] eq "pad"} { incr added }
      if {[lindex $action 0] eq "remove"} { incr added -1 }
    }
    if {$shift < $low || $shift > $high} continue
    set score [expr {10.0 * max($added, 0) + 2.0 * [llength $choice] + abs($shift - $middle)}]
    if {$score < $best_score} {
      set best_score $score
      set best $choice
    }
  }
  return $best
}

proc apply_action {action} {
  lassign $action kind inst cell
  dict incr ::routed_changes $kind
  switch $kind {
    resize {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    remove {
      set upper [[$inst findITerm A] getNet]
      set lower [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$lower getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upper
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $lower
    }
    pad {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      lassign [$input getAvgXY] found x y
      insert_clock_pad $input $cell clock_pad_9_grt_$::routed_pads $x $y
      incr ::routed_pads
    }
  }
}

proc apply_routed_changes {changes} {
  global_route -start_incremental
  foreach action $changes {
    apply_action $action
  }
  detailed_placement
  # Edits made through the database leave the parasitics marked invalid, which only a placement estimate clears;
  # without it repair_design stops with EST-0104.
  estimate_parasitics -placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The tree builder can hang a register on a net that also drives tree cells, and no branch of its own can then move
# it (run r18: two registers 44 ps early). Such a register gets a delay buffer in front of its clock pin, which gives it
# a net of its own for the rounds below.
proc inner_registers {} {
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies fakeram_256x128] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    if {[[$register getMaster] isBlock]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $register} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend registers $register
        }
      }
    }
  }
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap register $registers {$register getName}]] {$block findInst $name}]
}

proc balance_routed_clock {stage} {
  set block [ord::get_db_block]
  set ::routed_pads 0
  set ::routed_changes [dict create pad 0 remove 0 resize 0]
  set width $::env(CLOCK_ROUTED_SKEW)

  set inner [inner_registers]
  puts "$stage routed clock balance: [llength $inner] registers on nets of the tree get a net of their own"
  if {[llength $inner]} {
    apply_routed_changes [lmap register $inner {list pad $register $::env(CTS_DELAY_BUFFER) 0}]
  }
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set groups [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies fakeram_256x128] core_clk] {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] [sta::time_sta_ui [dict get $corners slow]]
    }

    set spans [dict create]
    dict for {name values} $groups {
      dict set spans $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Window
    if {$round == 1} {
      set times [lsort -real [concat {*}[dict values $groups]]]
      set best 1e9
      for {set low [lindex $times 0]} {$low + $width <= [lindex $times end] + 1.0} {set low [expr {$low + 0.5}]} {
        set outside 0
        foreach span [dict values $spans] {
          if {[lindex $span 0] < $low || [lindex $span 1] > $low + $width} { incr outside }
        }
        if {$outside < $best} {
          set best $outside
          set window_low $low
        }
      }
    }
    set window_high [expr {$window_low + $width}]

    # Branch spans
    set earliest [dict create]
    set latest [dict create]
    set children [dict create]
    set outside 0
    dict for {name span} $spans {
      lassign $span low high
      if {$low < $window_low || $high > $window_high} { incr outside }
      set net [$block findNet $name]
      while {$net ne "NULL" && [net_driver $net] ne "NULL"} {
        set key [$net getName]
        if {![dict exists $earliest $key] || [dict get $earliest $key] > $low} { dict set earliest $key $low }
        if {![dict exists $latest $key] || [dict get $latest $key] < $high} { dict set latest $key $high }
        set net [parent_net $net]
        if {$net ne "NULL"} {
          dict set children [$net getName] $key 1
        }
      }
    }
    set all [concat {*}[dict values $groups]]
    puts [format "%s routed clock balance: round %d, skew %.1f ps, window %.1f to %.1f ps, %d register groups outside" \
      $stage $round [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $window_low $window_high $outside]
    if {!$outside} break

    # Branches
    # A branch that no change brings into the window hands its shift down to its nets below.
    set queue {}
    dict for {name low} $earliest {
      set high [dict get $latest $name]
      if {$high - $low > $width} continue
      set parent [parent_net [$block findNet $name]]
      if {$parent ne "NULL" && [dict exists $earliest [$parent getName]] && \
        [dict get $latest [$parent getName]] - [dict get $earliest [$parent getName]] <= $width} continue
      lappend queue $name
    }
    set changes {}
    while {[llength $queue]} {
      set queue [lassign $queue name]
      set low [dict get $earliest $name]
      set high [dict get $latest $name]
      if {$low >= $window_low && $high <= $window_high} continue
      set choice [choose_actions [$block findNet $name] [expr {$window_low - $low}] [expr {$window_high - $high}]]
      if {[llength $choice]} {
        lappend changes {*}$choice
      } elseif {[dict exists $children $name]} {
        lappend queue {*}[dict keys [dict get $children $name]]
      } else {
        puts [format "%s routed clock balance: no change puts %s (%.1f to %.1f ps) in the window" $stage $name $low $high]
      }
    }
    if {![llength $changes]} break
    apply_routed_changes $changes
    puts "$stage routed clock balance: [llength $changes] changes"
  }
  puts [format "%s routed clock balance: %d delay buffers added, %d removed, %d resized" $stage \
    [dict get $::routed_changes pad] [dict get $::routed_changes remove] [dict get $::routed_changes resize]]
}

# ROUTED CLOCK GAP
# Paths between core_clk and reg_clk see the difference of the two clocks' mean insertion as skew, and the final check
# holds it within CLOCK_GAP_LIMIT. The tree stage matches reg_clk to core_clk on placement estimates by the delay chain
# at the reg_clk pin, and the balance above moves core_clk, so the chain is set again here: its buffers are resized or
# removed, or a delay buffer is put in front of it, until core_clk minus reg_clk at the slow corner lies within
# CLOCK_LEAF_TOLERANCE of CLOCK_ROUTED_GAP. The route moves the two clocks apart: in run r12 the gap went from -13.3 ps
# at global route to -29.9 ps on the extracted route (core_clk 26.5 ps earlier along its long trunk wires, reg_clk 9.9
# ps along its short tree), so the target at global route lies above 0 by about half that shift.
proc mean_insertion {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies fakeram_256x128] $clock] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [mean $times]
}

# The delay buffers between the reg_clk pin and the tree below it, from the pin down.
proc reg_clk_chain {} {
  set chain {}
  set net [[ord::get_db_block] findNet reg_clk]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
    if {![string match reg_clk_delay_* [$inst getName]] && ![is_pad $inst]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

proc balance_clock_gap {stage} {
  global clock_pad_delays
  set target $::env(CLOCK_ROUTED_GAP)
  set tolerance $::env(CLOCK_LEAF_TOLERANCE)
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set gap [expr {[mean_insertion core_clk slow] - [mean_insertion reg_clk slow]}]
    set chain [reg_clk_chain]
    puts [format "%s routed clock gap: round %d, core_clk minus reg_clk %.1f ps at the slow corner, target %s ps, %d chain buffers" \
      $stage $round $gap $target [llength $chain]]
    if {abs($gap - $target) <= $tolerance} break
    # A later reg_clk lowers the gap, so the chain must add gap - target.
    set singles {}
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {![dict exists $clock_pad_delays $master]} continue
      dict for {cell delay} $clock_pad_delays {
        if {$cell ne $master} {
          lappend singles [list resize $inst $cell [expr {$delay - [dict get $clock_pad_delays $master]}]]
        }
      }
      lappend singles [list remove $inst {} [expr {-[dict get $clock_pad_delays $master]}]]
    }
    if {[llength $chain]} {
      set top [lindex $chain 0]
    } else {
      set top {}
      foreach iterm [[[ord::get_db_block] findNet reg_clk] getITerms] {
        if {[$iterm isInputSignal]} { lappend top [$iterm getInst] }
      }
      if {[llength $top] != 1} {
        fail "the reg_clk pin drives [llength $top] cells, so the routed clock gap has no place for a delay buffer"
      }
      set top [lindex $top 0]
    }
    dict for {cell delay} $clock_pad_delays {
      lappend singles [list pad $top $cell $delay]
    }
    set shift [expr {$gap - $target}]
    set choice [choose_from $singles [expr {$shift - $tolerance}] [expr {$shift + $tolerance}]]
    if {![llength $choice]} {
      puts [format "%s routed clock gap: no change of the reg_clk chain moves it by %.1f ps" $stage $shift]
      break
    }
    set described [lmap action $choice {list [lindex $action 0] [[lindex $action 1] getName] [lindex $action 2]}]
    apply_routed_changes $choice
    puts "$stage routed clock gap: [llength $choice] changes, [join $described {, }]"
  }
}
