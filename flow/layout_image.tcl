read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OBJECTS_DIR)/layout_placed.txt w]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out "die [box_um [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $out "keepout [box_um [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [box_um [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE"} {
    puts $out "cell [box_um [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out "pin [box_um [$bpin getBBox]]"
  }
}
close $out
