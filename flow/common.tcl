set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

# LIBRARIES
# Flops, clock buffers and port drivers stay LVT. Repair may pick SLVT, up to its share limit.
proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeram_256x128.lib
  return $libs
}

source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
}

# CELL CHOICE
proc choose_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *DC_ASAP7*}
}

proc hold_slvt {} {
  set_dont_use {*_ASAP7_75t_SL}
}

proc free_slvt {} {
  foreach cell [get_lib_cells {*_ASAP7_75t_SL}] {
    set name [get_name $cell]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} continue
    if {[regexp {x1p|xp|DC_} $name]} continue
    unset_dont_use $cell
  }
}

# PARASITICS
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops drop analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are estimated on M5 (19 ohm/um), where the platform's average assumes 51.
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS
# An SDC object query that matches nothing is an error here, not a warning.
proc strict_query {command} {
  rename ::$command ::loose_$command
  proc ::$command {args} [format {
    set found [::loose_%s {*}$args]
    if {[lsearch -exact $args -quiet] < 0 && ![llength $found]} {
      error "%s $args matches nothing"
    }
    return $found
  } $command $command]
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    strict_query $query
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$status} {
    fail "$sdc: $message"
  }
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    fail "check_setup found unconstrained or unclocked logic"
  }
}

# STAGES
proc load_stage {stage sdc} {
  global build
  read_db $build/$stage.odb
  choose_cells
  set_parasitics
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_constraints $sdc
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

proc report_cells {stage} {
  global build
  set macros 0
  set cells 0
  set area 0.0
  set slvt 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[string match "TAPCELL*" [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set line [format "%s: %d cells, %.1f um2, %d macros, SLVT %d (%.1f%%)" $stage $cells $area $macros $slvt $share]
  puts $line
  set file [open $build/reports/$stage.cells.txt w]
  puts $file $line
  close $file
  return [list $cells $area $slvt]
}

proc report_slack {stage} {
  global build
  set file $build/reports/$stage.timing.txt
  report_tns -digits 1 > $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}
