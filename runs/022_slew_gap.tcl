# Slew at the global route's estimate on the pins that the sign-off run of
# release 1.0 found over the limit once extracted. Run inside the flow's
# environment (make ... run RUN_SCRIPT=...) with the slow corner:
#   SLEW_DB   a copy of run 021's 5_1_grt.odb (its global route's guides)
#   SLEW_PINS one pin a line, as the electrical sort writes them
# Prints "pin <name> <slew ps>" for each pin at the worst of rise and fall,
# timed from the project SDC in func mode. A pin that is not in the
# database, or a database without a block, stops it.
proc fail {message} {
  puts "FAIL slew_gap: $message"
  exit 1
}
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(SLEW_DB)
if {[ord::get_db_block] eq "NULL"} {
  fail "$::env(SLEW_DB) holds no block"
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set handle [open $::env(SLEW_PINS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
if {![llength $names]} {
  fail "$::env(SLEW_PINS) lists no pin"
}
foreach name $names {
  set pin [get_pins -quiet [regsub -all {[][]} $name {\\&}]]
  if {![llength $pin]} {
    fail "pin $name is not in $::env(SLEW_DB)"
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  puts [format "pin %s %.1f" $name $slew]
}
puts "slew_gap: [llength $names] pins read with global-route parasitics"
