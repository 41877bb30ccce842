# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree, so neighbours on a
# chain often sit on different leaves, and each such hop needs hold buffers
# for the whole skew between them. Each chain keeps its registers and its
# last register, but registers of one leaf now follow each other, in the
# order of their mean place on the old chain.

set block [ord::get_db_block]

proc scan_chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Scan input pins reached from a net, through buffers.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set next [scan_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}

set moved 0
set old_nets {}
for {set index 0} {$index < $chains} {incr index} {
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  set head_net $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
      set head_net [[$inst findITerm Y] getNet]
    }
  }

  # Walk the chain from its input.
  set order {}
  set net $head_net
  while {[set inst [scan_next $net]] ne ""} {
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "scan_restitch: chain $index does not end"
    }
  }
  if {[llength $order] < 2} {
    error "scan_restitch: chain $index has [llength $order] registers"
  }
  set tail_net $net

  # Leaves in the order of their registers' mean position on the chain.
  set sum [dict create]
  set count [dict create]
  set position 0
  foreach inst [lrange $order 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict incr sum $leaf $position
    dict incr count $leaf
    incr position
  }
  set keyed {}
  set position 0
  foreach inst [lrange $order 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list [expr {double([dict get $sum $leaf]) / [dict get $count $leaf]}] $position $inst]
    incr position
  }
  set new_order {}
  foreach entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    lappend new_order [lindex $entry 2]
  }
  lappend new_order [lindex $order end]

  # Rewire every scan input from the register before it.
  set previous $head_net
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }

  # The old last register's output still feeds the scan output, through
  # its buffers; the new last one takes its place.
  if {[lindex $new_order end] ne [lindex $order end]} {
    error "scan_restitch: chain $index lost its last register"
  }
  puts "scan_restitch: chain $index, [llength $new_order] registers on [dict size $count] leaves"
}

# Buffers that fed only a moved scan input.
set removed 0
foreach net $old_nets {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [scan_chain_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan_restitch: $moved scan inputs rewired, $removed unloaded buffers removed"
