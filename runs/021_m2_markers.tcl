# The two M2 markers of run 021's route: the clock-gate copy that drives
# each net, its pin and row, the net's wire rule, and the net's M2 shapes
# and the rail's within a window around the marker.
# openroad -exit runs/021_m2_markers.tcl, with MARKER_DB set to the route
# stage's database.
read_db $::env(MARKER_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  return "([um [$box xMin]], [um [$box yMin]]) - ([um [$box xMax]], [um [$box yMax]])"
}

# net, rail, marker box in um
set markers {
  {icg_split_net_1178 VSS 162.7590 25.9290 162.7890 25.9560}
  {icg_split_net_1306 VDD 241.0590 17.0190 241.0850 17.0460}
}
set window 0.3

foreach marker $markers {
  lassign $marker net_name rail_name x0 y0 x1 y1
  puts "== $net_name against $rail_name at ($x0, $y0) - ($x1, $y1) on M2"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }

  # DRIVER
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set location [$inst getLocation]
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    puts "$role [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) at\
      ([um [lindex $location 0]], [um [lindex $location 1]]) [$inst getOrient]"
    if {$role eq "driver"} {
      set row_y [lindex $location 1]
      foreach box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
        set layer [[$box getTechLayer] getName]
        puts "  pin shape on $layer (master): [rect $box]"
      }
      set bbox [$inst getBBox]
      puts "  cell box [rect $bbox], height [um [expr {[$bbox yMax] - [$bbox yMin]}]]"
    }
  }

  # RULE
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    puts "rule: default"
  } else {
    set layer_rule [$ndr getLayerRule $m2]
    if {$layer_rule eq "NULL"} {
      puts "rule: [$ndr getName], no M2 entry"
    } else {
      puts "rule: [$ndr getName], M2 width [um [$layer_rule getWidth]], spacing [um [$layer_rule getSpacing]]"
    }
  }

  # SHAPES NEAR THE MARKER
  set wx0 [expr {round(($x0 - $window) * $dbu)}]
  set wy0 [expr {round(($y0 - $window) * $dbu)}]
  set wx1 [expr {round(($x1 + $window) * $dbu)}]
  set wy1 [expr {round(($y1 + $window) * $dbu)}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape xMax] < $wx0 || [$shape xMin] > $wx1 || [$shape yMax] < $wy0 || [$shape yMin] > $wy1} {
          continue
        }
        set box "([um [$shape xMin]], [um [$shape yMin]]) - ([um [$shape xMax]], [um [$shape yMax]])"
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          puts "  net via [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]: $box"
        } elseif {[[$shape getTechLayer] getName] in {M1 M2 M3}} {
          puts "  net [[$shape getTechLayer] getName]: $box,\
            width [um [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]"
        }
      }
    }
  }
  set rail [$block findNet $rail_name]
  foreach swire [$rail getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M2"} {
        continue
      }
      if {[$sbox xMax] >= $wx0 && [$sbox xMin] <= $wx1 && [$sbox yMax] >= $wy0 && [$sbox yMin] <= $wy1} {
        puts "  rail M2: [rect $sbox]"
      }
    }
  }
}
