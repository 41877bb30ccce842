# RVT SWAP
# A hold miss of a few ps closes by moving the launch flop or a data cell
# from LVT to RVT, which shares its footprint, so the wires stay. At FF the
# swap slows an SDFHx1's clock-to-output by 7.6 ps and an HB4xp67 by 6.2 ps,
# and at SS it costs about three times as much on every path the cell
# launches. A cell is swapped only where its own worst setup slack is at
# least three times the hold gain that the swap must give, and a swap that
# leaves setup failing through the cell is undone. A test-mode session
# passes the func setup slack of each output (ps), since its own setup has
# 10 ns; func setup is then timed again after the swap in a func session.
proc rvt_swap {max_miss max_paths {func_setup {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set tried 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $max_paths \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    if {$slack < -$max_miss * 1e-12} {
      continue
    }
    set cells {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name ne "" && $name ni $cells} {
        lappend cells $name
      }
    }
    lappend ends [list [get_full_name [$path_end pin]] $slack $cells]
  }

  foreach end $ends {
    lassign $end end_pin start_slack cells
    foreach name $cells {
      set hold [get_property [get_pins $end_pin] slack_min]
      if {$hold >= 0} {
        break
      }
      set inst [eco_db_inst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(ICG|TIE)} $base]} {
        continue
      }
      set clock_cell 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
          lappend outputs "$name/[[$iterm getMTerm] getName]"
        }
      }
      set twin [$db findMaster ${base}_ASAP7_75t_R]
      if {$clock_cell || $twin eq "NULL" || [llength $outputs] == 0} {
        continue
      }
      if {$func_setup eq ""} {
        set setup [get_property [get_pins [lindex $outputs 0]] slack_max]
      } elseif {[dict exists $func_setup [lindex $outputs 0]]} {
        set setup [dict get $func_setup [lindex $outputs 0]]
      } else {
        continue
      }
      if {$setup < -3 * $hold} {
        continue
      }
      incr tried
      $inst swapMaster $twin
      if {$func_setup eq ""} {
        set after_setup [get_property [get_pins [lindex $outputs 0]] slack_max]
      } else {
        set after_setup $setup
      }
      set after_hold [get_property [get_pins $end_pin] slack_min]
      if {$after_setup < 0 || $after_hold <= $hold} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      incr swapped
      lappend ::rvt_swapped $name
    }
  }
  puts "rvt_swap: $swapped of $tried tried cells to RVT, on [llength $ends] hold misses of at most $max_miss ps"
  return $swapped
}
