# CLOCK ARRIVALS
# Midway between the early and the late arrival of the rising edge at one
# corner, in ps, or empty where the clock does not reach the pin.
proc pin_arrival {pin clock corner} {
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
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Arrivals keyed by register clock pin. Clock gates and macros are no sinks
# of the tree. The timer must be updated before the path iterators are read,
# or OpenROAD crashes on the missing graph. Pins are kept as objects in
# ::clock_pins, since names with bus indices do not survive get_pins.
proc clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set ::clock_pins [dict create]
  set ::clock_unreached 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      incr ::clock_unreached
      continue
    }
    dict set ::clock_pins [get_full_name $pin] $pin
    dict set arrivals [get_full_name $pin] $arrival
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
    lappend cells $driver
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

# The nearest clock gate above a clock pin, or NULL on a free branch.
proc branch_gate {iterm} {
  foreach cell [clock_branch $iterm] {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
  }
  return NULL
}

# PORT REGISTER BALANCE
# Port registers clocked more than port_skew_early ps before the mean of all
# registers at the slow corner are split off their leaf onto a buffer of
# their own, one stage a pass, until they come within the window. Where
# they lie more than port_skew_late ps after it, their leaf buffer is fed
# from a nearby net of its own branch that is clocked earlier by about the
# same amount. The update script refreshes the parasitics between passes.
# On an extracted database it is empty, and the new nets are timed by their
# pin loads.
set ::port_skew_early 20
set ::port_skew_late 25
set ::port_skew_passes 8
set ::port_skew_buffer BUFx2_ASAP7_75t_L

# Port register offsets from the mean at the slow corner, keyed by pin. The
# port registers are found once a session, since the fix keeps them.
proc port_offsets {} {
  set arrivals [clock_arrivals clk slow]
  if {[dict size $arrivals] == 0} {
    error "port_skew: clk reaches no register at the slow corner"
  }
  if {![info exists ::port_registers]} {
    set ::port_registers [port_register_pins $arrivals]
    if {[llength $::port_registers] == 0} {
      error "port_skew: no port registers found"
    }
  }
  set mean [mean_of [dict values $arrivals]]
  set offsets [dict create]
  foreach pin $::port_registers {
    dict set offsets $pin [expr {[dict get $arrivals $pin] - $mean}]
  }
  set ::port_skew_arrivals $arrivals
  set ::port_skew_mean $mean
  return $offsets
}

proc port_registers_apart {offsets} {
  set apart 0
  dict for {pin offset} $offsets {
    if {$offset < -$::port_skew_early || $offset > $::port_skew_late} {
      incr apart
    }
  }
  return $apart
}

proc balance_port_clocks {tag {update {}}} {
  set inserted 0
  set moved 0
  for {set pass 0} {$pass <= $::port_skew_passes} {incr pass} {
    if {$update ne "" && $pass > 0} {
      uplevel #0 $update
    }
    set offsets [port_offsets]
    set values [dict values $offsets]
    set early [dict filter $offsets script {pin offset} {expr {$offset < -$::port_skew_early}}]
    set late [dict filter $offsets script {pin offset} {expr {$offset > $::port_skew_late}}]
    puts [format "port_skew %s pass %d: mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d early, %d late" \
      $tag $pass $::port_skew_mean [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [dict size $early] [dict size $late]]
    if {([dict size $early] == 0 && [dict size $late] == 0) || $pass == $::port_skew_passes} {
      break
    }

    # One buffer for each leaf with early registers
    set leaves [dict create]
    dict for {pin offset} $early {
      set object [dict get $::clock_pins $pin]
      dict lappend leaves [sta::sta_to_db_net [$object net]] $object
    }
    set changes 0
    dict for {leaf pins} $leaves {
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -buffer_cell $::port_skew_buffer -buffer_name port_skew_${tag}_ -net_name port_skew_${tag}_net_
      incr inserted
      incr changes
    }

    if {[dict size $late]} {
      set count [retap_late_leaves $late]
      incr moved $count
      incr changes $count
    }
    if {$changes == 0} {
      break
    }
  }
  puts "port_skew $tag: $inserted buffers inserted, $moved leaves fed from earlier nets"
  return [expr {$inserted + $moved}]
}

# Late leaves. In run 018 they were free leaves at the die edge, driven by
# a level-4 buffer through 120 to 140 um of unbuffered wire. Each leaf
# buffer takes its input from a clock cell within 30 um, on its own branch
# and outside its own subtree, whose input is clocked closest to, and not
# after, the arrival that brings the leaf to the mean.
proc retap_late_leaves {late} {
  set block [ord::get_db_block]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set offsets [dict create]
  dict for {pin offset} $late {
    set leaf [[sta::sta_to_db_pin [dict get $::clock_pins $pin]] getNet]
    dict lappend offsets $leaf $offset
  }

  # Clock cells and their input pins
  set cells {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $name]} {
      set input [$inst findITerm A]
    } else {
      continue
    }
    set net [$input getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend cells [list $inst $input]
    }
  }

  set retapped 0
  dict for {leaf values} $offsets {
    set driver [lindex [clock_branch [lindex [$leaf getITerms] 0]] 0]
    if {$driver eq "" || [string match port_skew_* [$driver getName]]} {
      continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    set gate [branch_gate $input]
    set now [pin_arrival [get_pins [$driver getName]/A] clk slow]
    set target [expr {$now - [mean_of $values]}]
    lassign [$driver getLocation] x y

    set best ""
    set best_arrival ""
    foreach entry $cells {
      lassign $entry cell cell_input
      lassign [$cell getLocation] cell_x cell_y
      if {abs($cell_x - $x) + abs($cell_y - $y) > $reach || [$cell_input getNet] eq [$input getNet]} {
        continue
      }
      set branch [clock_branch $cell_input]
      if {$driver in $branch || [branch_gate $cell_input] ne $gate} {
        continue
      }
      set pin_name "[$cell getName]/[[$cell_input getMTerm] getName]"
      if {[catch {pin_arrival [get_pins $pin_name] clk slow} arrival] || $arrival eq ""} {
        continue
      }
      if {$arrival <= $target + 5 && ($best eq "" || $arrival > $best_arrival)} {
        set best $cell_input
        set best_arrival $arrival
      }
    }
    if {$best eq "" || $best_arrival < $target - 60} {
      puts "port_skew: [$leaf getName] is late by [format %.1f [mean_of $values]] ps and has no earlier net within 30 um"
      continue
    }
    puts [format "port_skew: %s from %s (%.1f ps) to %s (%.1f ps)" [$driver getName] \
      [[$input getNet] getName] $now [[$best getNet] getName] $best_arrival]
    set net [$best getNet]
    $input disconnect
    $input connect $net
    incr retapped
  }
  return $retapped
}
