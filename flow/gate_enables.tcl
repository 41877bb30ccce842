# GATE ENABLE LAUNCHERS
# A clock gate is clocked 57 to 152 ps ahead of its own registers, and the
# worst enables start at registers clocked 25 to 57 ps after the mean (the
# core reset register, check-store counters). Each such launch register
# whose D input has the slack to spare moves to a clock net within 25 um,
# on its own branch, clocked up to lead ps earlier. Port registers stay, and
# the procedures of port_skew.tcl are needed.
proc pull_enable_launchers {count lead} {
  set block [ord::get_db_block]
  set reach [expr {25 * [$block getDbUnitsPerMicron]}]
  set arrivals [clock_arrivals clk slow]

  set enables {}
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[string match */ENA [get_full_name $pin]]} {
        lappend enables $pin
      }
    }
  }
  set launchers [dict create]
  foreach end [find_timing_paths -to $enables -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    set name [regsub {/QN?$} [get_full_name [get_property $end startpoint]] /CLK]
    set port [expr {[info exists ::port_registers] && $name in $::port_registers}]
    if {[dict exists $arrivals $name] && !$port && ![dict exists $launchers $name]} {
      dict set launchers $name [expr {[$end slack] * 1e12}]
    }
  }

  # Clock cells and their input pins
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? [$inst findITerm CLK]
      : [string match BUF* $master] ? [$inst findITerm A] : "NULL"}]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      lappend cells [list $inst $input]
    }
  }

  set moved 0
  dict for {name slack} $launchers {
    set clock_pin [dict get $::clock_pins $name]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set now [dict get $arrivals $name]
    set data_slack 1e30
    foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == input"] {
      if {[regexp {/(D|SI)$} [get_full_name $pin]]} {
        foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
          set data_slack [expr {min($data_slack, [$path_end slack] * 1e12)}]
        }
      }
    }

    set gate [branch_gate $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_arrival ""
    foreach entry $cells {
      lassign $entry cell input
      lassign [$cell getLocation] cell_x cell_y
      if {abs($cell_x - $x) + abs($cell_y - $y) > $reach || [$input getNet] eq [$iterm getNet]
          || [branch_gate $input] ne $gate} {
        continue
      }
      if {[catch {pin_arrival [get_pins "[$cell getName]/[[$input getMTerm] getName]"] clk slow} arrival]
          || $arrival eq ""} {
        continue
      }
      set gain [expr {$now - $arrival}]
      if {$gain > 20 && $gain <= $lead && $gain < $data_slack - 20
          && ($best eq "" || $arrival < $best_arrival)} {
        set best $input
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      puts [format "gate_enables: %s (enable slack %.1f, D slack %.1f) has no earlier net within 25 um" \
        $name $slack $data_slack]
      continue
    }
    puts [format "gate_enables: %s (enable slack %.1f, D slack %.1f) from %.1f to %s at %.1f ps" \
      $name $slack $data_slack $now [[$best getNet] getName] $best_arrival]
    $iterm disconnect
    $iterm connect [$best getNet]
    incr moved
  }
  puts "gate_enables: [dict size $launchers] launch registers of failing enables, $moved moved to earlier nets"
  return $moved
}
