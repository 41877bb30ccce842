# Run 012 only: moves the macros of run 011's tree database onto the M4
# tracks, as flow/floorplan.tcl now places them, and builds the power grid
# again. IN_DB, OUT_DB and PDN_TCL (flow/pdn.tcl) come from the environment.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count pitch
puts "M4 tracks from $origin every $pitch"

set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros [list [lindex [$inst getLocation] 1] $inst]
  }
}
# The pins sit 60 nm above a multiple of 48 nm in the macro, so an origin
# 60 nm below a track puts them all on tracks.
set base [expr {(($origin - 60) % $pitch + $pitch) % $pitch}]
set placed {}
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set floor $y
  foreach other $placed {
    lassign $other ox1 oy1 ox2 oy2
    if {$x < $ox2 && $x + $width > $ox1 && $y < $oy2 + 100} {
      set floor [expr {max($floor, $oy2)}]
    }
  }
  set new_y [expr {$base + int(ceil(double($floor - $base) / $pitch)) * $pitch}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $new_y
  $inst setPlacementStatus FIRM
  lappend placed [list $x $new_y [expr {$x + $width}] [expr {$new_y + $height}]]
  puts "macro [$inst getName] y $y -> $new_y ([expr {$new_y - $y}] nm)"
  set box [$inst getBBox]
  foreach cell [$block getInsts] {
    if {$cell eq $inst || [string match fakeram* [[$cell getMaster] getName]]} continue
    set b [$cell getBBox]
    if {[$b xMin] < [$box xMax] && [$b xMax] > [$box xMin] && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
      error "macro [$inst getName] now overlaps [$cell getName]"
    }
  }
}

foreach a $placed {
  foreach b $placed {
    if {$a ne $b && [lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]} {
      error "macros overlap: $a $b"
    }
  }
}

# POWER GRID
pdngen -ripup
pdngen -reset
source $::env(PDN_TCL)
pdngen
write_db $::env(OUT_DB)
