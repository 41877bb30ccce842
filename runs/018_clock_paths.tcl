source $::env(PROJECT_DIR)/flow/port_skew.tcl
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(CLOCK_DB)
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

proc summary {label values} {
  if {[llength $values] == 0} {
    puts [format "%-28s none" $label]
    return
  }
  puts [format "%-28s %6d  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values]]
}

# REGISTERS BY BRANCH
set arrivals [clock_arrivals clk $corner]
set mean [mean_of [dict values $arrivals]]
set kind [dict create]
set depth [dict create]
set by_kind [dict create free {} gated {}]
set by_depth [dict create]
dict for {pin arrival} $arrivals {
  set iterm [sta::sta_to_db_pin [dict get $::clock_pins $pin]]
  set branch [clock_branch $iterm]
  set gated [expr {[branch_gate $iterm] ne "NULL" ? "gated" : "free"}]
  dict set kind $pin $gated
  dict lappend by_kind $gated $arrival
  dict lappend by_depth "$gated [llength $branch]" $arrival
}
puts "paths $corner: mean of all registers [format %.1f $mean] ps"
foreach label {free gated} {
  summary "registers $label" [dict get $by_kind $label]
}
foreach key [lsort -dictionary [dict keys $by_depth]] {
  summary "  $key cells above" [dict get $by_depth $key]
}

set ports [port_register_pins $arrivals]
set port_kind [dict create free {} gated {}]
foreach pin $ports {
  dict lappend port_kind [dict get $kind $pin] [expr {[dict get $arrivals $pin] - $mean}]
}
foreach label {free gated} {
  summary "port registers $label (offset)" [dict get $port_kind $label]
}

# CLOCK GATES AGAINST THEIR REGISTERS
set gate_registers [dict create]
dict for {pin arrival} $arrivals {
  set gate [branch_gate [sta::sta_to_db_pin [dict get $::clock_pins $pin]]]
  if {$gate ne "NULL"} {
    dict lappend gate_registers [$gate getName] $arrival
  }
}
set leads {}
set gate_times {}
dict for {name times} $gate_registers {
  set gate_arrival [pin_arrival [get_pins $name/CLK] clk $corner]
  if {$gate_arrival ne ""} {
    lappend gate_times $gate_arrival
    lappend leads [expr {[mean_of $times] - $gate_arrival}]
  }
}
summary "clock gate pins" $gate_times
summary "gate ahead of its registers" $leads

# SCAN HOPS
# Capture minus launch arrival for every hop, by the kinds of both ends.
proc scan_source {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set register_pin [dict create]
dict for {pin arrival} $arrivals {
  dict set register_pin [[sta::sta_to_db_pin [dict get $::clock_pins $pin]] getInst] $pin
}
set hops [dict create]
set spans {}
dict for {pin arrival} $arrivals {
  set inst [[sta::sta_to_db_pin [dict get $::clock_pins $pin]] getInst]
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set source [scan_source [$si getNet]]
  if {$source eq "" || ![dict exists $register_pin $source]} {
    continue
  }
  set launch_pin [dict get $register_pin $source]
  set span [expr {$arrival - [dict get $arrivals $launch_pin]}]
  set same [expr {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet] ? "same leaf" : "other leaf"}]
  dict lappend hops "[dict get $kind $launch_pin] to [dict get $kind $pin], $same" $span
  lappend spans $span
}
foreach key [lsort [dict keys $hops]] {
  set values [dict get $hops $key]
  set late [llength [lmap value $values {expr {$value > 30 ? 1 : [continue]}}]]
  summary "hop $key" $values
  puts [format "%-28s %6d of them capture over 30 ps after launch" "" $late]
}
foreach bound {30 60 90 120} {
  puts [format "hops capturing over %3d ps after launch: %d of %d" $bound \
    [llength [lmap value $spans {expr {$value > $bound ? 1 : [continue]}}]] [llength $spans]]
}

# CLOCK GATE ENABLES
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"]
set enables [lsearch -all -inline -glob [lmap pin $enables {get_full_name $pin}] */ENA]
set ends [find_timing_paths -to [get_pins $enables] -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set start [regsub {/QN?$} [get_full_name [get_property $end startpoint]] /CLK]
  set launch [expr {[dict exists $arrivals $start] ? [format %.1f [dict get $arrivals $start]] : "-"}]
  set gate [pin_arrival [get_pins [regsub {/ENA$} [get_full_name [$end pin]] /CLK]] clk $corner]
  set gate [expr {$gate eq "" ? "-" : [format %.1f $gate]}]
  puts [format "enable %-20s slack %7.1f ps, gate clocked at %s, launch %s at %s" [get_full_name [$end pin]] \
    [expr {[$end slack] * 1e12}] $gate $start $launch]
}

# HOLD MISSES BY PIN
set misses [dict create]
set worst [dict create]
set skews [dict create]
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [regsub {.*/} [get_full_name [$end pin]] {}]
  set slack [expr {[$end slack] * 1e12}]
  dict lappend misses $pin $slack
  set start [regsub {/QN?$} [get_full_name [get_property $end startpoint]] /CLK]
  set capture [regsub {/[^/]*$} [get_full_name [$end pin]] /CLK]
  if {[dict exists $arrivals $start] && [dict exists $arrivals $capture]} {
    dict lappend skews $pin [expr {[dict get $arrivals $capture] - [dict get $arrivals $start]}]
  } else {
    dict lappend skews "$pin (port or macro end)" 0
  }
}
dict for {pin values} $skews {
  summary "capture after launch, $pin" $values
}
dict for {pin slacks} $misses {
  puts [format "hold misses at %-6s %6d  worst %7.1f ps  total %9.1f ps" $pin [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}

# HOLD MISSES BY BLOCK
set blocks [dict create]
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  set block_name [join [lrange [split [regsub {\[[0-9]+\]} [regsub {/[^/]*$} $name {}] {}] .] 0 1] .]
  dict lappend blocks $block_name [expr {[$end slack] * 1e12}]
}
set ranked {}
dict for {block_name slacks} $blocks {
  lappend ranked [list [tcl::mathop::+ {*}$slacks] $block_name [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 14] {
  lassign $entry total block_name count worst
  puts [format "hold misses in %-40s %5d  worst %7.1f  total %9.1f ps" $block_name $count $worst $total]
}
