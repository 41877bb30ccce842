# CLOCK ARRIVALS
# Midway between the early and the late arrival of the rising edge at one
# corner, in ps, keyed by register clock pin. Clock gates and macros are no
# sinks of the tree. The timer must be updated before the path iterators are
# read, or OpenROAD crashes on the missing graph. Pins are kept as objects in
# ::clock_pins, since names with bus indices do not survive get_pins.
proc clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set ::clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
            && $path_corner eq $corner && $path_clock eq $clock} {
          lappend times [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict set ::clock_pins [get_full_name $pin] $pin
      dict set arrivals [get_full_name $pin] \
        [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
  }
  return $arrivals
}

# PORT REGISTERS
# Registers that capture a timed path from an input, or start the cone of a
# timed output, as the sign-off clocks check takes them. Paths under
# set_max_delay (the resets) and false paths (scan in func) do not count.
proc port_register_pins {arrivals} {
  set found [dict create]
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
      continue
    }
    set name [get_full_name [[$end target_clk_path] pin]]
    if {[dict exists $arrivals $name]} {
      dict set found $name 1
    }
  }

  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# The cells from a clock pin up to the clock port, nearest first.
proc clock_branch {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $cells] < 64} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells [$driver getName]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# PORT REGISTER BALANCE
# Port registers clocked more than port_skew_early ps before the mean of all
# registers at the slow corner are split off their leaf onto a buffer of
# their own, one stage a pass, until they come within the window. Late port
# registers are moved to the nearest leaf of their own branch whose
# registers are clocked near the mean. The update script refreshes the
# parasitics between passes (none on an extracted database, where the new
# nets are timed by their pin loads only).
set ::port_skew_early 20
set ::port_skew_late 25
set ::port_skew_passes 8
set ::port_skew_buffer BUFx2_ASAP7_75t_L

proc balance_port_clocks {tag {update {}}} {
  set block [ord::get_db_block]
  set ports {}
  set inserted 0
  set moved 0
  for {set pass 0} {$pass <= $::port_skew_passes} {incr pass} {
    if {$update ne ""} {
      uplevel #0 $update
    }
    set arrivals [clock_arrivals clk slow]
    if {[dict size $arrivals] == 0} {
      error "port_skew: clk reaches no register at the slow corner"
    }
    if {$pass == 0} {
      set ports [port_register_pins $arrivals]
      if {[llength $ports] == 0} {
        error "port_skew: no port registers found"
      }
    }
    set mean [mean_of [dict values $arrivals]]
    set offsets {}
    foreach pin $ports {
      lappend offsets [expr {[dict get $arrivals $pin] - $mean}]
    }
    set early [llength [lmap offset $offsets {expr {$offset < -$::port_skew_early ? 1 : [continue]}}]]
    set late [llength [lmap offset $offsets {expr {$offset > $::port_skew_late ? 1 : [continue]}}]]
    puts [format "port_skew %s pass %d: mean %.1f ps, port registers %d from %+.1f to %+.1f ps, %d early, %d late" \
      $tag $pass $mean [llength $ports] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $early $late]
    if {($early == 0 && $late == 0) || $pass == $::port_skew_passes} {
      break
    }

    # Early registers, one new buffer for each leaf that holds some.
    set leaves [dict create]
    foreach pin $ports offset $offsets {
      if {$offset < -$::port_skew_early} {
        set object [dict get $::clock_pins $pin]
        dict lappend leaves [sta::sta_to_db_net [$object net]] $object
      }
    }
    dict for {leaf pins} $leaves {
      set name port_skew_${tag}_$inserted
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -buffer_cell $::port_skew_buffer -buffer_name $name -net_name ${name}_net
      incr inserted
    }

    # Late registers, each to the nearest leaf of its branch that is
    # clocked within the window.
    set late_pins [lmap pin $ports offset $offsets {expr {$offset > $::port_skew_late ? $pin : [continue]}}]
    if {[llength $late_pins]} {
      incr moved [move_late_registers $block $arrivals $mean $late_pins]
    }
  }
  puts "port_skew $tag: $inserted buffers inserted, $moved registers moved to earlier leaves"
  return [expr {$inserted + $moved}]
}

proc move_late_registers {block arrivals mean pins} {
  # Leaves with their mean arrival, their branch root and their centre.
  set leaf_times [dict create]
  dict for {pin arrival} $arrivals {
    dict lappend leaf_times [[[sta::sta_to_db_pin [dict get $::clock_pins $pin]] getNet] getName] $arrival
  }
  set moved 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [dict get $::clock_pins $pin]]
    set own [$iterm getNet]
    set branch [clock_branch $iterm]
    set gate [lsearch -inline -glob [lmap name $branch {
      expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}
    }] *]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {leaf times} $leaf_times {
      if {$leaf eq [$own getName] || abs([mean_of $times] - $mean) > $::port_skew_early} {
        continue
      }
      set net [$block findNet $leaf]
      set leaf_branch [clock_branch [lindex [$net getITerms] 0]]
      set leaf_gate [lsearch -inline -glob [lmap name $leaf_branch {
        expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}
      }] *]
      if {$leaf_gate ne $gate} {
        continue
      }
      set driver [lindex $leaf_branch 0]
      set location [[$block findInst $driver] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      puts "port_skew: $pin from [$own getName] to [$best getName]"
      incr moved
    } else {
      puts "port_skew: $pin is late and its branch has no leaf within the window"
    }
  }
  return $moved
}
