# Clock-pin slew at TT by leaf net, with each leaf's span, on a tree database.
define_corners typical
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner typical [regsub {_SS_} $library {_TT_}]
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement

foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set worst($net) [expr {[info exists worst($net)] ? max($worst($net), $slew) : $slew}]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [array names worst] {
  set xs {}
  set ys {}
  set driver none
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts [format "leaf %s %d %.1f %.1f %.1f %s" $driver [expr {[llength [$net getITerms]] - 1}] \
    $width $height $worst($net) [$net getName]]
}
