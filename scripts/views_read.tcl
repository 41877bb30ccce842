set views $::env(VIEWS_DIR)
set design onaway_ldpc
set keepout $::env(KEEPOUT)
set failed 0
source $::env(PROJECT_DIR)/scripts/views_procs.tcl

proc report {check problems summary} {
  if {[llength $problems]} {
    foreach problem $problems {
      puts "FAIL $check: $problem"
    }
    set ::failed 1
  } else {
    puts "PASS $check: $summary"
  }
}

proc box_text {micron layer box} {
  set corners [lmap value $box {format %g [expr {double($value) / $micron}]}]
  return "$layer ([join $corners { }])"
}

# SOURCE DATABASE
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LEF
set problems {}
set summary ""
if {[catch {read_lef $views/$design.lef} message]} {
  lappend problems "$views/$design.lef does not read ($message)"
}
set master NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster $design] ne "NULL"} {
    set master [$library findMaster $design]
  }
}
set lef_pins {}
set supplies {}
if {$master eq "NULL"} {
  lappend problems "no macro $design in $views/$design.lef"
} else {
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
    lappend problems [format "SIZE %g BY %g, the database's die is %g %g %g %g" $width $height \
      {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]]
  }
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$layers ne "M7"} {
        lappend problems "supply pin [$mterm getName] on $layers, not on M7 alone"
      }
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    lappend problems "supply pins [lsort $supplies], not VDD and VSS"
  }

  # The keep-out in the north-east corner is open below M6 and closed on
  # M6 and M7.
  set x1 [expr {round(($width - $keepout) * $micron)}]
  set y1 [expr {round(($height - $keepout) * $micron)}]
  set x2 [$master getWidth]
  set y2 [$master getHeight]
  set closed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] <= $x1 || [$box yMax] <= $y1} {
      continue
    }
    if {[regexp {^M[1-5]$} $layer]} {
      lappend problems "obstruction on $layer reaches into the keep-out"
    }
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend closed $layer
    }
  }
  foreach layer {M6 M7} {
    if {$layer ni $closed} {
      lappend problems "keep-out not closed on $layer"
    }
  }
  set summary [format "%s, %.2f x %.2f um as the database's die, %d signal pins, VDD and VSS on M7, keep-out %g um open on M1 to M5" \
    $views/$design.lef $width $height [llength $lef_pins] $keepout]
}
report lef $problems $summary

# LEF PINS
# Each pin of the LEF has exactly the shapes of the database's pin of
# that name, on the same layers.
set problems {}
set lef_shapes {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    dict set lef_shapes [$mterm getName] {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend lef_shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set db_shapes {}
foreach bterm [$block getBTerms] {
  dict set db_shapes [$bterm getName] {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend db_shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set shapes 0
foreach name [lsort [dict keys $db_shapes]] {
  set want [lsort -unique [dict get $db_shapes $name]]
  incr shapes [llength $want]
  if {![dict exists $lef_shapes $name]} {
    lappend problems "$name is in the database and not in the LEF"
    continue
  }
  set have [lsort -unique [dict get $lef_shapes $name]]
  if {$have ne $want} {
    set only_lef [lmap shape $have {expr {$shape in $want ? [continue] : [box_text $micron [lindex $shape 0] [lrange $shape 1 4]]}}]
    set only_db [lmap shape $want {expr {$shape in $have ? [continue] : [box_text $micron [lindex $shape 0] [lrange $shape 1 4]]}}]
    lappend problems "$name has [join $only_lef {, }] in the LEF where the database has [join $only_db {, }]"
  }
}
foreach name [lsort [dict keys $lef_shapes]] {
  if {![dict exists $db_shapes $name]} {
    lappend problems "$name is in the LEF and not in the database"
  }
}
report "lef pins" $problems "[dict size $db_shapes] pins and their $shapes shapes as in $::env(VIEWS_DB)"

# LEF OBSTRUCTIONS
# write_abstract_lef closes every layer that holds a shape of the block
# (cut layers aside) over the whole die, and flow/lef_keepout.py opens the
# keep-out on every such layer below M6. The layers are found here again
# from the cells, the supply grid and the signal wires.
set problems {}
set occupied {}
proc occupy {layer} {
  if {$layer ne "NULL" && [$layer getType] ne "CUT"} {
    dict set ::occupied [$layer getName] 1
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach cell [dict keys $masters] {
  foreach box [$cell getObstructions] {
    occupy [$box getTechLayer]
  }
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        occupy [$box getTechLayer]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  occupy [[$obstruction getBBox] getTechLayer]
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        occupy [$via getBottomLayer]
        occupy [$via getTopLayer]
      } else {
        occupy [$box getTechLayer]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      occupy [[$decoder getTechVia] getBottomLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      occupy [[$decoder getVia] getBottomLayer]
    }
    occupy [$decoder getLayer]
  }
}

set width [$die xMax]
set height [$die yMax]
set corner_x [expr {$width - round($keepout * $micron)}]
set corner_y [expr {$height - round($keepout * $micron)}]
set expected {}
foreach layer [dict keys $occupied] {
  if {[regexp {^M[6-9]$} $layer]} {
    dict set expected $layer [list [list 0 0 $width $height]]
  } else {
    dict set expected $layer [lsort [list [list 0 0 $width $corner_y] [list 0 $corner_y $corner_x $height]]]
  }
}
set found {}
if {$master ne "NULL"} {
  foreach box [$master getObstructions] {
    dict lappend found [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach layer [lsort [dict keys $expected]] {
  if {![dict exists $found $layer]} {
    lappend problems "no obstruction on $layer, where the database has shapes"
  } elseif {[lsort [dict get $found $layer]] ne [dict get $expected $layer]} {
    set have [lmap box [lsort [dict get $found $layer]] {box_text $micron $layer $box}]
    set want [lmap box [dict get $expected $layer] {box_text $micron $layer $box}]
    lappend problems "obstruction [join $have {, }] in the LEF, expected [join $want {, }]"
  }
}
foreach layer [lsort [dict keys $found]] {
  if {![dict exists $expected $layer]} {
    lappend problems "obstruction on $layer, where the database has no shape"
  }
}
report "lef obstructions" $problems "[dict size $expected] layers ([join [lsort [dict keys $expected]] { }]) closed over the die, below M6 outside the keep-out"

# LIBERTY
# Each model's pins must be the LEF's pins, bus members counted one by one.
foreach corner {slow fast} {
  set problems {}
  set file $views/${design}_$corner.lib
  set summary ""
  if {[catch {read_liberty $file} message]} {
    lappend problems "$file does not read ($message)"
  }
  set library [sta::find_liberty ${design}_$corner]
  set cell NULL
  if {$library eq "NULL"} {
    lappend problems "no library ${design}_$corner in $file"
  } else {
    set cell [$library find_liberty_cell $design]
  }
  if {$cell eq "NULL"} {
    lappend problems "no cell $design in $file"
  } else {
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend lib_pins [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend lib_pins [$port bus_name]
      }
    }
    $ports finish
    set arc_sets [$cell timing_arc_sets]
    set all_pins [concat $lef_pins $supplies]
    set missing [lmap pin $all_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set extra [lmap pin $lib_pins {expr {$pin in $all_pins ? [continue] : $pin}}]
    if {[llength $missing]} {
      lappend problems "[llength $missing] LEF pins not in the model ([lrange $missing 0 4])"
    }
    if {[llength $extra]} {
      lappend problems "[llength $extra] model pins not in the LEF ([lrange $extra 0 4])"
    }
    if {[llength $arc_sets] == 0} {
      lappend problems "no timing arcs in $file"
    }
    set summary "$file, [llength $lib_pins] pins, [llength $arc_sets] arc sets"
  }
  report "liberty $corner" $problems $summary
}

# MODE CONSTRAINTS
foreach mode {func shift capture} {
  set file $views/${design}_$mode.sdc
  set problems {}
  if {![file readable $file]} {
    lappend problems "no $file"
  } else {
    foreach command [pin_uncertainty $file] {
      lappend problems "clock uncertainty on pins in $file: [string range $command 0 160]"
    }
  }
  report "uncertainty $mode" $problems "$file sets clock uncertainty on clocks only"
}

# MODEL CONSTRAINTS
# Each model names the constraints that it was written from, and they must
# have no driving cell (write_timing_model would count the clock port's
# driving cell into every arc) and no clock uncertainty on pins.
foreach corner {slow fast} {
  set file $views/${design}_$corner.lib
  set problems {}
  set sdc ""
  if {[file readable $file]} {
    set handle [open $file]
    set head [read $handle 4000]
    close $handle
    regexp {constraints read from (work/\S+) } $head -> sdc
  }
  if {$sdc eq ""} {
    lappend problems "$file names no constraints"
  } elseif {![file readable $views/$sdc]} {
    lappend problems "$file was written from $sdc, which is not in $views"
  } else {
    foreach command [sdc_commands $views/$sdc] {
      if {[regexp {^\s*set_driving_cell\M} $command]} {
        lappend problems "set_driving_cell in $views/$sdc: [string range [regsub -all {\s+} [string trim $command] { }] 0 160]"
      }
    }
    foreach command [pin_uncertainty $views/$sdc] {
      lappend problems "clock uncertainty on pins in $views/$sdc: [string range $command 0 160]"
    }
  }
  report "model sdc $corner" $problems "$file was written from $sdc, without driving cells or clock uncertainty on pins"
}

exit $failed
