# CLOCK VT SWAP
# A hold miss with no data cell to slow, such as a scan input port wired
# straight to its first register's SI pin, closes by clocking the capture
# register earlier. The clock buffers between the register and the clock
# gate or tree root above it go from LVT to their SLVT twin, which shares
# the footprint, so the wires stay; the nearest buffer goes first, and the
# walk stops when the endpoint meets hold. A swap is undone when it does
# not raise the endpoint's hold slack, when the session's worst hold slack
# falls, or when the session's worst setup slack falls below 0 ps (or
# below where it was, if it was already negative): every register behind
# the buffer is then clocked earlier, for the paths it launches as well.
# Pin slacks from get_property are in ps, the worst slacks of the session
# in seconds.
proc clock_leaf_buffers {register_pin max_buffers} {
  set buffers {}
  set inst [eco_db_inst [string range $register_pin 0 [expr {[string last / $register_pin] - 1}]]]
  if {$inst eq "NULL"} {
    return {}
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [llength $buffers] < $max_buffers} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^BUF.*_ASAP7_75t_(L|SL)$} $master]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

proc clock_vt_swap {max_miss max_ends max_buffers} {
  set db [ord::get_db]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $max_ends \
                      -endpoint_path_count 1 -slack_max 0] {
    if {[$path_end slack] >= -$max_miss * 1e-12} {
      lappend ends [get_full_name [$path_end pin]]
    }
  }
  set swapped {}
  foreach end_pin $ends {
    foreach buffer [clock_leaf_buffers $end_pin $max_buffers] {
      set hold [get_property [get_pins $end_pin] slack_min]
      if {$hold >= 0} {
        break
      }
      set master [[$buffer getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
        continue
      }
      set setup_before [sta::worst_slack_cmd max]
      set hold_before [sta::worst_slack_cmd min]
      $buffer swapMaster [$db findMaster $twin]
      set setup_after [sta::worst_slack_cmd max]
      set hold_after [get_property [get_pins $end_pin] slack_min]
      set worst_hold_after [sta::worst_slack_cmd min]
      if {$hold_after <= $hold || $worst_hold_after < $hold_before
          || $setup_after < min(0.0, $setup_before)} {
        $buffer swapMaster [$db findMaster $master]
        puts [format "clock_vt_swap: %s undone (endpoint hold %.1f ps, worst hold %.1f ps, setup %.1f ps)" \
          [$buffer getName] $hold_after [expr {$worst_hold_after * 1e12}] \
          [expr {$setup_after * 1e12}]]
        continue
      }
      lappend swapped [$buffer getName]
      puts [format "clock_vt_swap: %s to %s for %s, hold %.1f to %.1f ps, setup WNS %.1f ps" \
        [$buffer getName] $twin $end_pin $hold $hold_after \
        [expr {$setup_after * 1e12}]]
    }
  }
  puts "clock_vt_swap: [llength $swapped] clock buffers to SLVT on [llength $ends] hold misses of at most $max_miss ps"
  return $swapped
}
