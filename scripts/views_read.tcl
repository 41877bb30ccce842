set views $::env(VIEWS_DIR)
set design onaway_ldpc
set keepout $::env(KEEPOUT)
set failed 0

proc report {check problems summary} {
  if {[llength $problems]} {
    puts "FAIL $check: [join $problems {, }]"
    set ::failed 1
  } else {
    puts "PASS $check: $summary"
  }
}

# LEF
set problems {}
set summary ""
read_lef $::env(TECH_LEF)
if {[catch {read_lef $views/$design.lef} message]} {
  lappend problems "$views/$design.lef does not read ($message)"
}
set master [[ord::get_db] findMaster $design]
set lef_pins {}
set supplies {}
if {$master eq "NULL"} {
  lappend problems "no macro $design in $views/$design.lef"
} else {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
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
  set summary [format "%s, %.2f x %.2f um, %d signal pins, VDD and VSS on M7, keep-out %g um open on M1 to M5" \
    $views/$design.lef $width $height [llength $lef_pins] $keepout]
}
report lef $problems $summary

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

exit $failed
