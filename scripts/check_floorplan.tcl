set failures 0

proc result {check ok detail} {
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# SETTINGS
set settings [dict create]
foreach file {flow/config.mk flow/floorplan.mk flow/place.mk} {
  if {![file readable $file]} {
    result settings 0 "$file is missing"
    finish
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}
foreach name {DIE_AREA CORE_AREA UTILIZATION_TARGET ASPECT_TARGET KEEPOUT_SIZE MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    result settings 0 "$name is not set"
    finish
  }
}
result settings 1 "read from flow/config.mk, flow/floorplan.mk and flow/place.mk"

set database build/flow/results/asap7/onaway_ldpc/base/3_place.odb
if {[file readable build/flow/results/asap7/onaway_ldpc/base/6_final.odb]} {
  set database build/flow/results/asap7/onaway_ldpc/base/6_final.odb
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file readable $database]} {
  result database 0 "$database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# OUTLINE
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set width [microns [expr {$die_x2 - $die_x1}]]
set height [microns [expr {$die_y2 - $die_y1}]]
set expected [dict get $settings DIE_AREA]
set same 1
foreach have [list $die_x1 $die_y1 $die_x2 $die_y2] want $expected {
  if {abs([microns $have] - $want) > 0.001} {
    set same 0
  }
}
result outline $same [format "die %.3f x %.3f um, DIE_AREA is %s" $width $height $expected]
set aspect [expr {$width / $height}]
set aspect_target [dict get $settings ASPECT_TARGET]
result aspect [expr {abs($aspect - $aspect_target) <= 0.1}] \
  [format "%.3f against %.1f, within 0.1" $aspect $aspect_target]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. Repair and
# scan add area after the outline was sized, so the band is wider above.
# Fill and decap cells (CORE SPACER) fill what is left once routed and are
# not counted: with them run 021's final database read 96.6%.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set slvt 0
set logic_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $settings UTILIZATION_TARGET]
result utilization [expr {$utilization >= $target - 3 && $utilization <= $target + 7}] \
  [format "%.1f%% against %s%%, allowed %s-3 to %s+7" $utilization $target $target $target]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set slvt_share [expr {$logic_cells ? 100.0 * $slvt / $logic_cells : 100.0}]
result vt_mix [expr {$slvt_share <= 28.0}] [format "SLVT %d of %d cells (%.1f%%), at most 28%%" \
  $slvt $logic_cells $slvt_share]

# KEEP-OUT
set keepout [expr {round([dict get $settings KEEPOUT_SIZE] * $dbu)}]
set ko_x1 [expr {$die_x2 - $keepout}]
set ko_y1 [expr {$die_y2 - $keepout}]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $ko_x1 $ko_y1 $die_x2 $die_y2]} {
    lappend intruders [$inst getName]
  }
}
result keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances in the north-east keep-out [lrange $intruders 0 4]"

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $ko_x1 && [$box yMin] <= $ko_y1
      && [$box xMax] >= $die_x2 && [$box yMax] >= $die_y2} {
    set hard 1
  }
}
result keepout $hard "hard placement blockage over the keep-out"

foreach layer_name {M1 M2 M3 M4 M5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $ko_x1 && [$box yMin] <= $ko_y1
        && [$box xMax] >= $die_x2 && [$box yMax] >= $die_y2} {
      set covered 1
    }
  }
  result keepout $covered "routing blockage on $layer_name over the keep-out"
}

set low_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] <= 5
          && [overlaps $box $ko_x1 $ko_y1 $die_x2 $die_y2]} {
        incr low_wires
      }
    }
  }
}
result keepout [expr {$low_wires == 0}] "$low_wires supply shapes below M6 in the keep-out"

# Signal wires end inside the keep-out if they enter it, since its other
# two sides are the die's edges, so their points are enough.
set low_signals {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] <= 5
        && $x > $ko_x1 && $y > $ko_y1 && $x <= $die_x2 && $y <= $die_y2} {
      lappend low_signals [$net getName]
      break
    }
  }
}
result keepout [expr {[llength $low_signals] == 0}] \
  "[llength $low_signals] signal nets routed below M6 in the keep-out [lrange $low_signals 0 4]"

# PINS
# Side, layers and patterns of each group, as the floorplan places them.
set groups {
  west  {M4 M6} {llr_t* harq_in_t* desc_t*}
  east  {M4 M6} {harq_out_t* dec_t*}
  south {M5 M7} {apb_* clk rst_n pclk presetn scan_*}
}
set grouped {}
foreach {side layers patterns} $groups {
  foreach pattern $patterns {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lappend grouped [$bterm getName]
      incr count
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1} {
        lappend wrong "[$bterm getName] has [llength $bpins] pins"
        continue
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set layer_name [[$box getTechLayer] getName]
      switch $side {
        west {set at_side [expr {[$box xMin] == $die_x1}]}
        east {set at_side [expr {[$box xMax] == $die_x2 && [$box yMax] <= $ko_y1}]}
        south {set at_side [expr {[$box yMin] == $die_y1}]}
      }
      if {!$at_side || $layer_name ni $layers} {
        lappend wrong "[$bterm getName] on $layer_name at [format {%.2f %.2f} \
          [microns [$box xMin]] [microns [$box yMin]]]"
      }
    }
    if {$count == 0} {
      lappend wrong "no port matches"
    }
    result pins [expr {[llength $wrong] == 0}] \
      "$pattern: $count ports on the $side edge on [join $layers { or }] [lrange $wrong 0 3]"
  }
}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    lappend stray [$bterm getName]
  }
}
result pins [expr {[llength $stray] == 0}] "[llength $stray] ports in no group [lrange $stray 0 4]"

# MACROS
# The side of a macro that carries its signal pins, from the placed pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x1 ""
  set x2 ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$x1 eq "" || [$pin xMin] < $x1} {
      set x1 [$pin xMin]
    }
    if {$x2 eq "" || [$pin xMax] > $x2} {
      set x2 [$pin xMax]
    }
  }
  if {$x2 - [$box xMin] < [$box getDX] / 4} {
    return west
  }
  if {[$box xMax] - $x1 < [$box getDX] / 4} {
    return east
  }
  return none
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macros [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 planned"
set check_store {}
set west_stores {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  set side [pin_side $inst]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {$name eq "fakeram7_2048x39"} {
    lappend check_store [list $inst $side]
    result macros $fixed "[$inst getName] is fixed"
  } else {
    lappend west_stores $inst
    result macros [expr {$side eq "east" && $fixed}] \
      "[$inst getName] ($name, [$inst getOrient]) has its pins on the $side side, east planned"
  }
}

# Each check-store macro faces another one across a channel of 8 to 10 um.
foreach entry $check_store {
  lassign $entry inst side
  set box [$inst getBBox]
  set partner ""
  foreach other $check_store {
    lassign $other other_inst other_side
    set other_box [$other_inst getBBox]
    if {$side eq "east" && $other_side eq "west"} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {$side eq "west" && $other_side eq "east"} {
      set gap [microns [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$gap >= 8.0 && $gap <= 10.0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set partner [$other_inst getName]
    }
  }
  result macros [expr {$partner ne ""}] \
    "[$inst getName] ([$inst getOrient]) faces [expr {$partner eq {} ? {no macro} : $partner}] across its pin channel"
}

set check_west ""
foreach entry $check_store {
  set x [[[lindex $entry 0] getBBox] xMin]
  if {$check_west eq "" || $x < $check_west} {
    set check_west $x
  }
}
set east_of_lanes 1
foreach inst $west_stores {
  if {[[$inst getBBox] xMax] >= $check_west} {
    set east_of_lanes 0
  }
}
result macros $east_of_lanes "posterior banks and table lie west of the check store"

# The router reaches a macro pin only along an M4 track through it. Macros
# must not overlap, and macros that face each other along an edge keep an M4
# pitch and an M4 spacing apart, since an edge pin on a touching macro
# breaks M4 spacing to the other one.
set m4 [$tech findLayer M4]
set macro_gap [expr {[$m4 getPitch] + [$m4 getSpacing]}]
set grid [$block findTrackGrid $m4]
set pairs 0
set close 0
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
foreach inst $macros {
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_pitch != 0} {
      incr off
    }
  }
  result macros [expr {$off == 0}] "[$inst getName] has $off signal pins off the M4 tracks"
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      result macros 0 "[$inst getName] overlaps [$other getName]"
    } elseif {[string compare [$inst getName] [$other getName]] < 0} {
      set apart_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
      set apart_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
      set apart [expr {max($apart_x, $apart_y)}]
      incr pairs
      if {min($apart_x, $apart_y) < 0 && $apart < $macro_gap} {
        result macros 0 [format "%s is %.3f um from %s, %.3f um needed" [$inst getName] \
          [microns $apart] [$other getName] [microns $macro_gap]]
        incr close
      }
    }
  }
}
result macros [expr {$close == 0}] [format "%d of %d macro pairs facing along an edge closer than %.3f um" \
  $close $pairs [microns $macro_gap]]

# LAYERS
set top_layer [dict get $settings MAX_ROUTING_LAYER]
result layers [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is $top_layer, M7 planned"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
result layers [expr {[llength $high] == 0}] "[llength $high] pins or wires above M7 [lrange [lsort -unique $high] 0 4]"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  result layers [expr {$layers eq "M7"}] "$supply block pins on [expr {$layers eq {} ? {no layer} : $layers}], M7 planned"
}

# SCAN
set chains [dict get $settings SCAN_CHAINS]
set missing {}
foreach name {scan_en scan_mode} {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
for {set index 0} {$index < $chains} {incr index} {
  foreach name [list scan_in\[$index\] scan_out\[$index\]] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend missing $name
    }
  }
}
result scan [expr {[llength $missing] == 0}] "scan_en, scan_mode and $chains scan_in and scan_out ports present [lrange $missing 0 4]"

# Net after buffers, following a net forward (inputs) or back (outputs).
proc through_buffers {net direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$direction eq "forward" && [llength $loads] == 1} {
      set next [lindex $loads 0]
      set pin Y
    } elseif {$direction eq "back" && $driver ne ""} {
      set next $driver
      set pin A
    } else {
      return $net
    }
    set inst [$next getInst]
    # Buffers and the hold repair's delay cells (HB*) pass the bit on.
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return $net
}

set broken {}
if {[llength $missing] == 0} {
  for {set index 0} {$index < $chains} {incr index} {
    set in_net [through_buffers [[$block findBTerm scan_in\[$index\]] getNet] forward]
    set reaches_si 0
    foreach iterm [$in_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set reaches_si 1
      }
    }
    set out_net [through_buffers [[$block findBTerm scan_out\[$index\]] getNet] back]
    set from_qn 0
    foreach iterm [$out_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "QN" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set from_qn 1
      }
    }
    if {!$reaches_si || !$from_qn} {
      lappend broken $index
    }
  }
}
result scan [expr {[llength $missing] == 0 && [llength $broken] == 0}] \
  "each scan_in reaches an SI pin and each scan_out comes from a scan register [expr {[llength $broken] ? "(not chains $broken)" : {}}]"

set plain {}
set loose {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $name]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend loose "[$inst getName]/$pin"
      }
    }
  }
}
result scan [expr {[llength $plain] == 0}] "[llength $plain] registers without scan [lrange $plain 0 4]"
result scan [expr {[llength $loose] == 0}] "[llength $loose] scan pins unconnected [lrange $loose 0 4]"

finish
