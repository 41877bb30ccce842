# Clock-pin slew at TT on a tree database, for the sign-off limit of 60 ps.
# The flow reads only SS and FF, so the TT views are found by name.
define_corners typical
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner typical [regsub {_SS_} $library {_TT_}]
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max

set limit 60
set worst 0
set worst_pin none
set over 0
set balance_pins 0
set balance_worst 0
set by_driver [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$driver ne "" && [string match port_skew_* [$driver getName]]} {
    incr balance_pins
    set balance_worst [expr {max($balance_worst, $slew)}]
  }
  if {$slew > $limit && $driver ne ""} {
    incr over
    dict incr by_driver "[[$driver getMaster] getName], [expr {[llength [$net getITerms]] - 1}] loads"
  }
}
puts [format "slew: worst clock pin %.1f ps at TT (%s), %d over %d ps" $worst $worst_pin $over $limit]
puts [format "slew: %d clock pins on balance buffers, worst %.1f ps" $balance_pins $balance_worst]
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_driver] 0 9] {
  puts "slew: $count pins over $limit ps behind $key"
}
