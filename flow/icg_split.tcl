# CLOCK GATE SPLIT
# Synthesis gives each enable one clock gate, some of them with thousands of
# registers. The tree builder then puts the gate near the root, so its
# enable is timed to an early clock and loses the whole depth of the tree
# below it. Each gate is split here into copies of at most ICG_MAX_SINKS
# registers, grouped by location and placed at their centres, so every
# copy sits a level above its registers.
# A group must also fit in a square of ICG_MAX_SPAN. On run 017's tree every
# one of the 35 leaf nets over the 60 ps clock-slew limit at TT hung below a
# gate whose registers spread over 50 to 160 um, while the other 3,452
# leaves spanned 9 um on average.

set block [ord::get_db_block]
set max_sinks [expr {[info exists ::env(ICG_MAX_SINKS)] ? $::env(ICG_MAX_SINKS) : 32}]
set max_span [expr {round(([info exists ::env(ICG_MAX_SPAN)] ? $::env(ICG_MAX_SPAN) : 1e6) * [$block getDbUnitsPerMicron])}]

proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]

  # Halves keep whole groups of the limit where they can.
  set groups [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
  set half [expr {(($groups + 1) / 2) * [llength $sinks] / $groups}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set count 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [split_sinks $sinks $max_sinks $max_span]
  if {[llength $groups] == 1} {
    continue
  }
  incr count

  # Split gates drive their group through wire to spread registers, so they
  # take the x4 cell of their Vt.
  set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx4]]
  if {$strong eq "NULL"} {
    error "icg_split: no x4 clock gate for [[$gate getMaster] getName]"
  }
  $gate swapMaster $strong

  set first 1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }

    set clone [odb::dbInst_create $block [$gate getMaster] "icg_split_$copies"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "icg_split_net_$copies"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr copies
  }
}
puts "icg_split: [llength $gates] clock gates, $count split into $copies more copies of at most $max_sinks registers within [expr {$max_span / double([$block getDbUnitsPerMicron])}] um"

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
