# ORFS sources this file inside a proc, so the helpers fetch the block
# themselves rather than share variables.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros of one master, in instance name order so that bank 0 comes first.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Origin on the site grid, and at a height that puts the signal pins on M4
# tracks. The router reaches these small edge pins only along a track
# through their centres, and half a track off it gave up on them. A macro
# that must keep clear of another is snapped up and right, never back.
proc place_ram {inst x y orient {snap_x nearest} {snap_y nearest}} {
  set site_width 0.054
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set steps [expr {($x - $x0) / $site_width}]
  set steps [expr {$snap_x eq "up" ? ceil($steps - 1e-6) : round($steps)}]
  set x [expr {$x0 + $steps * $site_width}]

  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getBBox]
      break
    }
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set base [expr {(($origin - $centre) % $pitch + $pitch) % $pitch}]
  set tracks [expr {double([um $y] - $base) / $pitch}]
  set tracks [expr {$snap_y eq "up" ? ceil($tracks - 1e-6) : round($tracks)}]
  set y [expr {$base + int($tracks) * $pitch}]

  $inst setOrient $orient
  $inst setLocation [um $x] $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-26s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x [microns $y] $orient]
}

# Top edge of a placed macro. A macro stacked on it starts a gap higher.
proc top_of {inst} {
  return [microns [[$inst getBBox] yMax]]
}

# MACRO GAP
# An edge pin of a macro that sat directly on the one below it broke M4
# spacing to that macro's top edge (run 019, two markers left after routing).
# Macros that share an edge keep an M4 pitch and an M4 spacing apart.
set m4 [$tech findLayer M4]
set macro_gap [microns [expr {[$m4 getPitch] + [$m4 getSpacing]}]]
puts [format "floorplan: macro gap %.3f um" $macro_gap]

set die [$block getDieArea]
set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]

set posterior [instances_of fakeram_256x128]
set table [instances_of fakeram7_256x256]
set check [instances_of fakeram7_2048x39]
if {[llength $posterior] != 3 || [llength $table] != 1 || [llength $check] != 6} {
  error "floorplan: expected 3 fakeram_256x128, 1 fakeram7_256x256 and 6 fakeram7_2048x39,\
    found [llength $posterior], [llength $table] and [llength $check]"
}

# WEST STORES
# Two stacks of two with their pins facing east. Banks 0 and 1 form the
# western stack, the table sits over bank 2 in the eastern one, and the
# channel between the stacks takes the pins of banks 0 and 1.
set south_channel 40.0
set west_band 40.0
set stack_channel 12.0
set stores_y [expr {$die_y1 + $south_channel}]
set bank_width [microns [[[lindex $posterior 0] getMaster] getWidth]]
set table_width [microns [[[lindex $table 0] getMaster] getWidth]]

set west_stack_x [expr {$core_x1 + $west_band}]
place_ram [lindex $posterior 0] $west_stack_x $stores_y MY
place_ram [lindex $posterior 1] $west_stack_x [expr {[top_of [lindex $posterior 0]] + $macro_gap}] MY nearest up

set east_stack_right [expr {$west_stack_x + $bank_width + $stack_channel + $table_width}]
place_ram [lindex $posterior 2] [expr {$east_stack_right - $bank_width}] $stores_y MY
place_ram [lindex $table 0] [expr {$east_stack_right - $table_width}] \
  [expr {[top_of [lindex $posterior 2]] + $macro_gap}] MY nearest up

# CHECK STORE
# Three pairs whose pins face a shared channel, east of the lanes, with a
# band for the output registers between them and the east pins. If the
# macros reach the keep-out's rows, the row ends left of the keep-out.
set keepout $::env(KEEPOUT_SIZE)
set east_band 20.0
set check_channel 8.64
set check_width [microns [[[lindex $check 0] getMaster] getWidth]]
set check_height [microns [[[lindex $check 0] getMaster] getHeight]]
set check_right [expr {$die_x2 - $east_band}]
if {$stores_y + $check_height > $die_y2 - $keepout} {
  set check_right [expr {min($check_right, $die_x2 - $keepout - 2.0)}]
}
set pair_width [expr {2 * $check_width + $check_channel + $macro_gap}]
set check_left [expr {$check_right - 3 * $pair_width + $macro_gap}]
set x $check_left
set snap nearest
for {set pair 0} {$pair < 3} {incr pair} {
  set left [lindex $check [expr {2 * $pair}]]
  set right [lindex $check [expr {2 * $pair + 1}]]
  place_ram $left $x $stores_y MY $snap
  place_ram $right [expr {[microns [[$left getBBox] xMax]] + $check_channel}] $stores_y R0
  set x [expr {[microns [[$right getBBox] xMax]] + $macro_gap}]
  set snap up
}
set check_left [microns [[[lindex $check 0] getBBox] xMin]]
puts [format "floorplan: lanes band %.2f um wide" [expr {$check_left - $east_stack_right}]]

# PIN CHANNELS
# The placer filled the channel between the stacks to 80% of its area
# (2,300 to 2,600 pins in 100 um2), and detailed routing of that database
# had not ended its first pass after an hour. Soft blockages keep the first
# placement out of the channels that take macro pins, while buffers from
# repair and the clock tree may still go there.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.3f %.3f %.3f %.3f" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

set west_box [[lindex $posterior 1] getBBox]
set east_box [[lindex $table 0] getBBox]
soft_blockage [[[lindex $posterior 0] getBBox] xMax] [[[lindex $posterior 0] getBBox] yMin] \
  [expr {min([[[lindex $posterior 2] getBBox] xMin], [$east_box xMin])}] [$west_box yMax]
for {set pair 0} {$pair < 3} {incr pair} {
  set left [[lindex $check [expr {2 * $pair}]] getBBox]
  set right [[lindex $check [expr {2 * $pair + 1}]] getBBox]
  soft_blockage [$left xMax] [$left yMin] [$right xMin] [$left yMax]
}

# KEEP-OUT
# The top puts a sensor here: no cells, and no block routing below M6.
set keepout_box [list [um [expr {$die_x2 - $keepout}]] [um [expr {$die_y2 - $keepout}]] \
  [um $die_x2] [um $die_y2]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# The tap inserter cuts rows at macros only, so rows that reach into the
# keep-out are shortened here.
lassign $keepout_box keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_x1 - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# PINS
# Each edge takes its groups in order, alternating between two layers, with
# pins on the layers' tracks. clk sits at the centre of the south edge.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [list [$bterm getName] $bterm]
      }
    }
    foreach pair [lsort -dictionary -index 0 $group] {
      lappend found [lindex $pair 1]
    }
  }
  return $found
}

proc nearest_track {layer_name position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

# Places pins from start in steps of step um along one edge.
proc place_edge_pins {bterms edge layers start step} {
  set pin_length 0.5
  set index 0
  foreach bterm $bterms {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set along [nearest_track $layer_name [um [expr {$start + $index * $step}]]]
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
      west {set box [list [$die xMin] [expr {$along - $half_width}] \
        [expr {[$die xMin] + [um $pin_length]}] [expr {$along + $half_width}]]}
      east {set box [list [expr {[$die xMax] - [um $pin_length]}] [expr {$along - $half_width}] \
        [$die xMax] [expr {$along + $half_width}]]}
      south {set box [list [expr {$along - $half_width}] [$die yMin] \
        [expr {$along + $half_width}] [expr {[$die yMin] + [um $pin_length]}]]}
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr index
  }
  return $index
}

set pin_step 0.6

set west [ports_matching {llr_t* harq_in_t* desc_t*}]
set west_span [expr {[llength $west] * $pin_step}]
set west_top [expr {$die_y2 - 4.0}]
place_edge_pins [lreverse $west] west {M4 M6} [expr {$west_top - $west_span}] $pin_step

# East pins end below the keep-out, starting from the south channel where
# the output pipeline stages sit.
set east [ports_matching {dec_t* harq_out_t*}]
place_edge_pins $east east {M4 M6} [expr {$die_y1 + 6.0}] $pin_step
set east_top [expr {$die_y1 + 6.0 + [llength $east] * $pin_step}]
if {$east_top > $die_y2 - $keepout - 2.0} {
  error "floorplan: east pins reach $east_top um, beside the keep-out"
}

set centre [expr {($die_x1 + $die_x2) / 2}]
set south_step 1.2
set south_west [ports_matching {scan_in* scan_en scan_mode apb_* presetn pclk}]
place_edge_pins $south_west south {M5 M7} \
  [expr {$centre - 2.0 - [llength $south_west] * $south_step}] $south_step
place_edge_pins [ports_matching clk] south {M5} $centre $south_step
place_edge_pins [ports_matching {rst_n scan_out*}] south {M5 M7} [expr {$centre + 2.0}] $south_step

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}
