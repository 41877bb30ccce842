proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$corner ni {slow fast typical}} {
  fail "unknown corner $corner"
}
foreach input [list $database $spef] {
  if {$input ne "" && (![file readable $input] || [file size $input] == 0)} {
    fail "$input is missing or empty"
  }
}

# ONE CORNER
# Each corner is loaded in a session of its own, as at sign-off. The flow
# lists no typical views, so they are the slow list's files renamed.
source $::env(PROJECT_DIR)/flow/port_skew.tcl
define_corners $corner
if {$corner eq "typical"} {
  set libraries [lmap library $::env(SLOW_LIB_FILES) {regsub {_SS_} $library {_TT_}}]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  fail "$database holds no block"
}
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the SDC defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF the clock wires are estimated as M6, as in the tree stage.
if {$spef ne ""} {
  read_spef $spef
  set source "extracted ($spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set source "placement estimate, clock wires as M6"
}
puts "clock_report $corner: $database, parasitics $source"

# ARRIVALS
# The sign-off bar is the distance of each port register from the mean of
# all registers of its clock, so that is the figure ranked here beside the
# spread.
foreach clock {clk pclk} {
  set label "clock_report $corner $clock"
  set arrivals [clock_arrivals $clock $corner]
  if {[dict size $arrivals] == 0} {
    fail "$clock reaches no register clock pin at the $corner corner"
  }
  set ports [port_register_pins $arrivals]
  if {[llength $ports] == 0} {
    fail "no port registers found on $clock"
  }

  set registers [llength [all_registers -clock [get_clocks $clock] -clock_pins]]
  set all_times [dict values $arrivals]
  set mean [mean_of $all_times]
  set port_times [lmap pin $ports {dict get $arrivals $pin}]
  set port_mean [mean_of $port_times]
  foreach {group times} [list "all registers " $all_times "port registers" $port_times] {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts [format "%s: %s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps  spread %5.1f ps" \
      $label $group [llength $times] $least [mean_of $times] $most [expr {$most - $least}]]
  }
  puts "$label: left out [expr {$registers - [dict size $arrivals] - $::clock_unreached}] clock gates and macros,\
    $::clock_unreached register clock pins without a $clock arrival"

  set ranked {}
  foreach pin $ports time $port_times {
    lappend ranked [list [expr {abs($time - $mean)}] $pin $time]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  puts [format "%s: port skew (max-min) %.1f ps, farthest from the all-register mean %.1f ps, port mean %+.1f ps from it" \
    $label [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}] \
    [lindex $ranked 0 0] [expr {$port_mean - $mean}]]

  # The flow balances clk's port registers into -port_skew_early to
  # +port_skew_late at SS, and sign-off holds them within 5% of the period.
  set offsets [lmap time $port_times {expr {$time - $mean}}]
  set bar [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set outside 0
  set beyond 0
  foreach offset $offsets {
    if {$offset < -$::port_skew_early || $offset > $::port_skew_late} {
      incr outside
    }
    if {abs($offset) > $bar} {
      incr beyond
    }
  }
  set window [format "%s: port window %+.1f to %+.1f ps of the all-register mean, %d of %d beyond %.2f ps" \
    $label [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $beyond [llength $offsets] $bar]
  if {$clock eq "clk"} {
    append window ", $outside outside the flow's -$::port_skew_early to +$::port_skew_late ps"
  }
  puts $window

  puts "$label: worst port registers by distance from the all-register mean"
  puts [format "  %-60s %8s %8s  %s" register arrival offset "clock path, nearest first"]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry distance pin time
    set branch [clock_branch [sta::sta_to_db_pin [dict get $::clock_pins $pin]]]
    set cells {}
    set previous ""
    set run 0
    foreach cell [concat $branch [list ""]] {
      set master [expr {$cell eq "" ? "" : [regsub {_ASAP7_75t_.*} [[$cell getMaster] getName] {}]}]
      if {$master eq $previous} {
        incr run
        continue
      }
      if {$previous ne ""} {
        lappend cells [expr {$run > 1 ? "$previous x$run" : $previous}]
      }
      set previous $master
      set run 1
    }
    set leaf [expr {[llength $branch] ? [[lindex $branch 0] getName] : "the port"}]
    puts [format "  %-60s %8.1f %+8.1f  %s (%s)" $pin $time [expr {$time - $mean}] [join $cells " < "] $leaf]
  }
}
# CLOCK PIN SLEW
# The worse of rise and fall at every register and SRAM clock pin. Clock
# gates are no registers to the timer and are not listed. Sign-off's 60 ps
# bar applies at TT, so the count over it is given at that corner alone.
set slew_limit 60
set slews {}
set kinds [dict create flop {} gate {} sram {}]
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    set kind flop
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  dict lappend kinds $kind $slew
  lappend slews [list $slew $kind $pin]
}
if {[llength [dict get $kinds flop]] == 0} {
  fail "no flop clock pin found at the $corner corner"
}

# Every SRAM clock pin must be on the tree, as flow/post_cts.tcl hangs it.
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {[llength [dict get $kinds sram]] != $macros} {
  fail "$macros macros but [llength [dict get $kinds sram]] SRAM clock pins among the register clock pins"
}
foreach entry $slews {
  lassign $entry slew kind pin
  if {$kind eq "sram" && [pin_arrival $pin clk $corner] eq ""} {
    fail "SRAM clock pin [get_full_name $pin] has no clk arrival at the $corner corner"
  }
}

set parts {}
foreach kind {flop gate sram} {
  set values [dict get $kinds $kind]
  if {[llength $values]} {
    lappend parts [format "%s %d pins worst %.1f ps" $kind [llength $values] [tcl::mathfunc::max {*}$values]]
  }
}
puts "clock_report $corner slew: [join $parts {, }]"
set slews [lsort -real -decreasing -index 0 $slews]
if {$corner eq "typical"} {
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
      incr over
    }
  }
  puts "clock_report $corner slew: $over of [llength $slews] clock pins over $slew_limit ps"
}

puts "clock_report $corner slew: worst clock pins"
puts [format "  %-60s %8s  %-5s %s" pin slew kind "driver, loads"]
foreach entry [lrange $slews 0 9] {
  lassign $entry slew kind pin
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver "none"
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[[$iterm getInst] getMaster] getName], [expr {[llength [$net getITerms]] - 1}] loads"
      }
    }
  }
  puts [format "  %-60s %8.1f  %-5s %s" [get_full_name $pin] $slew $kind $driver]
}

puts "clock_report $corner: done"
exit 0
