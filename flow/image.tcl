set stage $::env(IMAGE_STAGE)
read_db $::env(BUILD)/$stage.odb
set block [ord::get_db_block]
set file [open $::env(BUILD)/$stage.boxes w]

proc put_box {file kind box} {
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $file "dbu [$block getDbUnitsPerMicron]"
put_box $file die [$block getDieArea]
put_box $file core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind slice
  } elseif {[$inst isPlaced]} {
    set kind cell
  } else {
    continue
  }
  put_box $file $kind [$inst getBBox]
}
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} continue
  foreach bpin [$pin getBPins] {
    put_box $file pin [$bpin getBBox]
  }
}
close $file
