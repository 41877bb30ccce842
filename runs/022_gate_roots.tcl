# Clock-gate outputs under a non-default rule on a routed database: for
# each ICG whose GCLK net carries a rule, its loads, the span of its pins (half perimeter) and
# the gap to its nearest load in the same row. Release 1.0's two M2
# markers sit on such nets whose root buffer abuts the gate.
#   openroad -exit runs/022_gate_roots.tcl  with GATE_DB set
read_db $::env(GATE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL gate_roots: $::env(GATE_DB) holds no block"
  exit 1
}
set total 0
set ruled 0
set abutting {}
set lengths {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr total
  set out [$inst findITerm GCLK]
  set net [$out getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  incr ruled
  # Half the perimeter of the box around the net's pins.
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  lappend lengths $length
  set gate [$inst getBBox]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [[$term getInst] getBBox]
    if {[$load yMin] == [$gate yMin]} {
      set gap [expr {max([$load xMin] - [$gate xMax], [$gate xMin] - [$load xMax]) / 1000.0}]
      if {$gap < 0.5} {
        lappend abutting [format "%s -> %s gap %.3f um length %.2f um" [$inst getName] [[$term getInst] getName] $gap $length]
      }
    }
  }
}
set lengths [lsort -real $lengths]
set n [llength $lengths]
puts "gate_roots: $total clock gates, $ruled with a non-default rule on GCLK"
if {$n} {
  puts [format "gate_roots: GCLK pin span min %.2f median %.2f max %.2f um" [lindex $lengths 0] [lindex $lengths [expr {$n / 2}]] [lindex $lengths end]]
}
puts "gate_roots: [llength $abutting] gates with a load in the same row less than 0.5 um away"
foreach line [lrange $abutting 0 19] {
  puts "  $line"
}
