proc fail {message} {
  puts "FAIL enable_report: $message"
  exit 1
}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)] || [file size $::env(CLOCK_DB)] == 0} {
  fail "CLOCK_DB is missing or empty"
}
set count [expr {[info exists ::env(ENABLE_PATHS)] ? $::env(ENABLE_PATHS) : 50}]

# SLOW CORNER
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(CLOCK_DB)
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# WORST ENABLES
# The paths are read from the text report, one per gate.
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
if {[llength $enables] == 0} {
  fail "no clock-gate enables in $::env(CLOCK_DB)"
}
sta::redirect_string_begin
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -to $enables -fields {fanout cap slew} -digits 1
set text [sta::redirect_string_end]
set rows {}
foreach path [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
  lappend rows [lindex $path 0]
}
lappend rows [string length $text]
puts [format "%-8s %-46s %-18s %8s %8s %7s %7s %7s %4s" slack launch gate "launch" "gate" lead "ENA" setup fo]
puts [format "%-8s %-46s %-18s %8s %8s %7s %7s %7s %4s" ps register "" clock clock ps slew ps ""]
set leads {}
set parsed 0
for {set i 0} {$i < [llength $rows] - 1} {incr i} {
  set path [string range $text [lindex $rows $i] [expr {[lindex $rows [expr {$i + 1}]] - 1}]]
  if {![string match "*Path Group: clk\n*" $path] || ![string match "*/ENA *" $path]} {
    continue
  }
  if {![regexp {Startpoint: (\S+)} $path -> launch]
      || ![regexp {Endpoint: (\S+)} $path -> gate]
      || [llength [set delays [regexp -all -inline {\s(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $path]]] != 4
      || ![regexp {\s([\d.]+)\s+[\d.]+\s+[\d.]+ [v^] \S+/ENA} $path -> slew]
      || ![regexp {(-?[\d.]+)\s+-?[\d.]+\s+library setup time} $path -> setup]
      || ![regexp {(-?[\d.]+)\s+slack} $path -> slack]} {
    fail "unparsed path to $gate"
  }
  set fanouts [regexp -all -inline -line {^\s+(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [v^] } $path]
  set fanout [expr {[llength $fanouts] ? [lindex $fanouts end] : "-"}]
  set launch_clock [lindex $delays 1]
  set gate_clock [lindex $delays 3]
  set lead [expr {$launch_clock - $gate_clock}]
  lappend leads $lead
  puts [format "%-8.1f %-46s %-18s %8.1f %8.1f %7.1f %7.1f %7.1f %4s" $slack $launch $gate \
    $launch_clock $gate_clock $lead $slew $setup $fanout]
  incr parsed
}
if {$parsed == 0} {
  fail "no enable path in the clk group"
}
puts [format "enable_report: %d paths, gates clocked %.1f ps before their launch registers on average" \
  $parsed [expr {[tcl::mathop::+ {*}$leads] / double($parsed)}]]
