set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Port that a clock pin's net comes from, through buffers, inverters and
# clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers and input ports in the combinational fan-in of a net, a few
# gates deep.
proc fan_in {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend found [list inst $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[fan_in [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# DOMAINS
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source', not clk or pclk"
  }
  dict lappend domains $source $inst
}

# A register is a synchronizer's first stage when its D comes from the
# other clock's registers or from an asynchronous reset pin. No chain may
# end on one.
proc first_stage {inst domain domains} {
  foreach source [fan_in [[$inst findITerm D] getNet] 4] {
    lassign $source kind object
    if {$kind eq "port" && $object in {rst_n presetn}} {
      return 1
    }
    if {$kind eq "inst" && [string match SDF* [[$object getMaster] getName]]
        && [lsearch -exact [dict get $domains $domain] $object] < 0} {
      return 1
    }
  }
  return 0
}

# ORDER
# Each chain owns a vertical slice of its domain's registers. It runs north
# through the slice's west half and back south through its east half, so
# both ends lie near the south edge with the scan pins.
proc serpentine {insts count} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $by_x $first $last]
    set middle [expr {[llength $slice] / 2}]
    set north [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 2]
    }
    lappend result $order
  }
  return $result
}

# Chains 0 to 14 take the core clock's registers and chain 15 the APB
# clock's, as the SDC assumes.
set plan {}
foreach order [serpentine [dict get $domains clk] [expr {$chains - 1}]] {
  lappend plan [list clk $order]
}
lappend plan [list pclk [lindex [serpentine [dict get $domains pclk] 1] 0]]

# Net that a scan input port reaches, after its port buffer if it has one.
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Pin or port that the scan output takes its data from, after its port
# buffer if it has one. Synthesis tied the port low.
proc scan_output_sink {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

proc remove_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $net
      return
    }
  }
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $plan {
  lassign $entry domain order
  if {[llength $order] == 0} {
    error "scan_stitch: chain $index has no registers"
  }
  # Move the last register that is no first stage to the end.
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![first_stage [lindex $order $tail] $domain $domains]} {
      break
    }
  }
  if {$tail < 0} {
    error "scan_stitch: chain $index holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set previous [scan_input_net scan_in\[$index\]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
  }

  set sink [scan_output_sink scan_out\[$index\]]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $previous
  remove_tie $old

  puts $report [format "chain %2d %-4s %5d registers  first %s  last %s" $index $domain \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
puts "scan_stitch: $index chains, see $::env(REPORTS_DIR)/scan_chains.txt"
