set corner $::env(PHASE_CORNER)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "report_clock_phase: FAIL $::env(PHASE_CORNER) $message"
  exit 1
}

# LIBRARIES
# One corner a session, as for the timing models.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT RVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
  if {![file exists $lib] || [catch {read_liberty $lib} message]} {
    fail "no Liberty at $lib"
  }
}

# DESIGN AND PARASITICS
# PHASE_SPEF=placement times a placed database before the clock tree, on placement estimates with ideal clocks.
if {![file exists $::env(PHASE_DB)] || [catch {read_db $::env(PHASE_DB)} message]} {
  fail "database $::env(PHASE_DB) can't be read"
}
set spef $::env(PHASE_SPEF)
if {$spef eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics "estimated from placement, ideal clocks"
} else {
  if {![file exists $spef]} {
    fail "no parasitics at $spef"
  }
  set ::clock_tree_built 1
  set parasitics "from $spef, propagated clocks"
}
if {[catch {read_sdc $::env(SDC_FUNC)} message]} {
  fail "$::env(SDC_FUNC): $message"
}
if {$spef eq "placement"} {
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
}

foreach name {core_clk reg_clk} {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || [llength [$clock sources]] == 0} {
    fail "no clock $name on a port"
  }
  if {[info exists ::clock_tree_built] && ![$clock is_propagated]} {
    fail "$name is not propagated"
  }
}

# CROSSING PATHS
# Paths start at the clock pins of the launching clock's registers and SRAMs, so that a port path with an input delay
# on that clock can't hide a register path at the same endpoint. Output delays are left out.
# Every search frees the path ends of the one before, so each result is read out before the next search.
proc crossing {from to delay} {
  set ends [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  set worst ""
  foreach end $ends {
    if {[$end is_output_delay]} continue
    incr count
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start_pin [get_full_name [get_property $end startpoint]]
      set end_pin [get_full_name [get_property $end endpoint]]
    }
  }
  if {!$count} {
    fail "no $delay path from $from to $to"
  }
  return [list $worst $count $start_pin $end_pin]
}

set directions {reg_clk core_clk core_clk reg_clk}
set checks {setup max hold min}
foreach {from to} $directions {
  foreach {check delay} $checks {
    dict set found $from,$to,$check [crossing $from $to $delay]
  }
}

# An inter-clock uncertainty replaces the clocks' own in these paths. It is removed and the paths timed again, so that
# the report can add back the part of it that exceeds their own.
foreach {from to} $directions {
  unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
}
foreach {from to} $directions {
  foreach {check delay} $checks {
    dict set own $from,$to,$check [lindex [crossing $from $to $delay] 0]
  }
}

# REPORT
set report [open $::env(PHASE_REPORT) w]
puts $report "$corner database $::env(PHASE_DB)"
puts $report "$corner parasitics $parasitics"
foreach {from to} $directions {
  foreach {check delay} $checks {
    lassign [dict get $found $from,$to,$check] slack count start_pin end_pin
    set line [format "%s %s to %s %s: worst slack %.1f ps, %.1f ps on the clocks' own uncertainty, %d endpoints, %s" \
      $corner $from $to $check $slack [dict get $own $from,$to,$check] $count "from $start_pin to $end_pin"]
    puts $line
    puts $report $line
  }
}
close $report
