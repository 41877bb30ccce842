# Trial of a slew and capacitance margin at the global route, on a copy of
# run 021's 5_1_grt.odb: design-rule repair with SLEW_MARGIN and
# CAP_MARGIN (percent) inside an incremental global route, as the
# global-route stage runs it, then the slew estimate again on the pins of
# SLEW_PINS (those that release 1.0's sign-off run found over the limit).
# Prints the buffers added, the overflow left and "pin NAME PS" for each
# pin; a missing pin stops it.
proc fail {message} {
  puts "FAIL slew_margin_trial: $message"
  exit 1
}
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(SLEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SLEW_DB) holds no block"
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
puts "slew_margin_trial: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses at the estimate"
report_worst_slack -max
report_worst_slack -min

set before [llength [$block getInsts]]
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -end_incremental
estimate_parasitics -global_routing
set added [expr {[llength [$block getInsts]] - $before}]
puts "slew_margin_trial: margins $::env(SLEW_MARGIN)% slew, $::env(CAP_MARGIN)% capacitance: $added cells added in [expr {[clock seconds] - $start}] s"
puts "slew_margin_trial: after, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses at the estimate"
report_worst_slack -max
report_worst_slack -min

set handle [open $::env(SLEW_PINS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
foreach name $names {
  set pin [get_pins -quiet [regsub -all {[][]} $name {\\&}]]
  if {![llength $pin]} {
    fail "pin $name is not in the trial database"
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  puts [format "pin %s %.1f" $name $slew]
}
puts "slew_margin_trial: [llength $names] pins read"
