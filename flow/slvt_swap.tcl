# SLVT SWAP
# Every LVT logic cell on a failing setup path goes to its SLVT twin, which
# has the same footprint, so the routed wires stay. Flops and the clock
# network keep LVT. The share of SLVT cells is held under a cap.
proc slvt_swap {limit_percent max_paths} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  set slvt 0
  # Fill, decap and taps are left out by their LEF class, as the Vt check does
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isCore] && $type ni {CORE_SPACER CORE_WELLTAP}} {
      incr total
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  set cap [expr {int($total * $limit_percent / 100.0)}]

  # Names first, since a swap invalidates the paths still to be read
  set names {}
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name ne "" && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend names $name
      }
    }
  }

  set swapped 0
  foreach name $names {
    set inst [eco_db_inst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $base]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$clock_cell || $twin eq "NULL"} {
      continue
    }
    if {$slvt >= $cap} {
      puts "slvt_swap: cap of $limit_percent% ($cap cells) reached"
      break
    }
    $inst swapMaster $twin
    incr slvt
    incr swapped
  }
  puts "slvt_swap: $swapped cells to SLVT, SLVT now $slvt of $total cells ([format %.2f [expr {100.0 * $slvt / $total}]]%)"
  return $swapped
}
