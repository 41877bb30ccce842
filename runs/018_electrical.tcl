# Slew and capacitance misses at SS on a tree database, by the driving cell.
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} {
    dict incr cells $master
  }
}
dict for {master count} $cells {
  puts "electrical: $master $count"
}
set report [file join [file dirname $::env(CLOCK_DB)] electrical_slow.txt]
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report]
set violated [regexp -all -line {VIOLATED} [read $file]]
close $file
puts "electrical: $violated slew and capacitance violations at SS, listed in $report"
