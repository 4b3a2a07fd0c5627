set lines {}
proc report {line} {
  global lines
  puts "running_min: $line"
  lappend lines $line
}

proc finish {verdict} {
  global lines
  set file [open $::env(CHECK_REPORT) w]
  puts $file [join $lines \n]
  close $file
  exit [expr {$verdict ne "pass"}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc fail {message} {
  report "FAIL $message"
  finish fail
}

# DATABASE
set path $::env(CHECK_DB)
if {[file extension $path] ne ".odb"} {
  fail "$path is not a database (.odb)"
}
if {![file isfile $path] || [file size $path] == 0} {
  fail "no database at $path"
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$path holds no placed cells"
}
report "database $path"

# CELL CLASSES
# A trace stops at any cell with a clock pin (flip-flop, latch, clock gate), at a macro and at any other non-core cell.
proc stops {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# BACKWARD TRACE
# For every net, the registers, macros and ports that reach it through combinational cells alone, and the longest
# chain of such cells between them and the net.
array set depth {}
array set sources {}
array set open {}

proc trace {net} {
  global depth sources open
  set key [$net getName]
  if {[info exists depth($key)]} {
    return $key
  }
  if {[info exists open($key)]} {
    fail "combinational loop through net $key"
  }
  set open($key) 1
  set longest 0
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[stops $inst]} {
      lappend found [$inst getName]
      continue
    }
    set chain 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set upstream [trace [$input getNet]]
      set chain [expr {max($chain, $depth($upstream) + 1)}]
      lappend found {*}$sources($upstream)
    }
    set longest [expr {max($longest, $chain)}]
  }
  unset open($key)
  set depth($key) $longest
  set sources($key) [lsort -unique $found]
  return $key
}

# Flops and latches are traced from D alone, so the scan chain adds no source. Macros are traced from every input.
proc data_pins {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    return [list $data]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Sources and longest chain of all data pins of a cell. An unconnected data pin has no source.
proc cone {inst} {
  global depth sources
  set longest 0
  set found {}
  foreach pin [data_pins $inst] {
    if {[$pin getNet] eq "NULL"} continue
    set key [trace [$pin getNet]]
    set longest [expr {max($longest, $depth($key))}]
    lappend found {*}$sources($key)
  }
  return [list $longest [lsort -unique $found]]
}

# REGISTERS
# Bit names follow the RTL hierarchy with the mapped cell type appended, for example
# u_matcher.u_cm_array.best_cost_q[3]$_DFFE_PP_.
set groups {best_cost_q best_pass_q best_lane_q tree2_key_q}
set widths {best_cost_q 14 best_pass_q 3 best_lane_q 4}
array set bit {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^(.+)\.([a-z0-9_]+)\[([0-9]+)\]} $name -> array group index]} continue
  if {$group ni $groups} continue
  set key $array,$group,$index
  if {[info exists bit($key)]} {
    fail "two cells for $array.$group\[$index\], [plain [$bit($key) getName]] and $name"
  }
  set bit($key) $inst
}

# RULE
# Each running-minimum bit (best cost, pass and lane) must be loaded in the cycle after its compare. Its D must be
# reached through combinational cells alone from its own output, from every best_cost_q bit and from every
# tree2_key_q bit of its array. Any other register in that cone must not be loaded from those bits, because it would
# be a register stage inside the loop.
if {![llength $::env(RUNNING_MIN_ARRAYS)]} {
  fail "no arrays named in RUNNING_MIN_ARRAYS"
}
set failures 0
set summary {}
foreach entry $::env(RUNNING_MIN_ARRAYS) {
  if {![regexp {^([^:]+):([0-9]+)$} $entry -> array key_width]} {
    fail "cannot read array entry '$entry', expected name:key_width"
  }
  set loop {}
  set compare {}
  set checked {}
  set failed 0
  dict set widths tree2_key_q $key_width
  dict for {group width} $widths {
    for {set index 0} {$index < $width} {incr index} {
      if {![info exists bit($array,$group,$index)]} {
        report "FAIL no register $array.$group\[$index\]"
        incr failed
      }
    }
  }
  foreach key [lsort -dictionary [array names bit $array,*]] {
    set group [lindex [split $key ,] 1]
    set name [$bit($key) getName]
    lappend loop $name
    if {$group in {best_cost_q tree2_key_q}} {
      lappend compare $name
    }
    if {$group ne "tree2_key_q"} {
      lappend checked $bit($key)
    }
  }

  set longest 0
  foreach register $checked {
    set name [$register getName]
    if {[$register findITerm D] eq "NULL"} {
      report "FAIL [plain $name] has no D pin"
      incr failed
      continue
    }
    lassign [cone $register] chain found
    set longest [expr {max($longest, $chain)}]
    set problems {}
    if {$name ni $found} {
      lappend problems "no combinational path from its own output"
    }
    set missing {}
    foreach input $compare {
      if {$input ni $found && $input ne $name} {
        lappend missing $input
      }
    }
    if {[llength $missing]} {
      lappend problems "no combinational path from [llength $missing] of the compare inputs, first [plain [lindex $missing 0]]"
    }
    foreach source $found {
      if {$source in $loop || [string match "port *" $source]} continue
      set stage [$block findInst $source]
      foreach upstream [lindex [cone $stage] 1] {
        if {$upstream in $loop} {
          lappend problems "register stage [plain $source] in the loop, loaded from [plain $upstream]"
          break
        }
      }
    }
    foreach problem $problems {
      report "FAIL [plain $name]: $problem"
    }
    if {[llength $problems]} {
      incr failed
    }
  }
  incr failures $failed
  lappend summary [format "%-22s %9d %14d %6s %14d" $array [llength $checked] [llength $compare] \
    [expr {$failed ? "FAIL" : "pass"}] $longest]
}

# SUMMARY
report [format "%-22s %9s %14s %6s %14s" array registers "compare inputs" result "longest chain"]
foreach line $summary {
  report $line
}
if {$failures} {
  report "$failures failures"
  finish fail
}
report pass
finish pass
