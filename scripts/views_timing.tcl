set views $::env(VIEWS_DIR)
set design onaway_ldpc
set mode $::env(VIEWS_MODE)
set check "timing $::env(CORNERS) $mode"
set_thread_count 1

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# LIBRARIES
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# NETLIST AND PARASITICS
if {[catch {read_verilog $views/$design.v; link_design $design} message]} {
  fail "$views/$design.v does not link ($message)"
}
if {[catch {read_spef $views/$design.spef} message]} {
  fail "$views/$design.spef does not read ($message)"
}
if {[catch {read_sdc $views/${design}_$mode.sdc} message]} {
  fail "$views/${design}_$mode.sdc does not read ($message)"
}

# Every driver with a load must have parasitics from the SPEF, or the
# slack below rests on wires of zero length. Unread inputs and the tree's
# dummy loads drive nothing, so they have no extracted net.
set annotation [file join $views work annotation_$::env(CORNERS)_$mode.txt]
file mkdir [file dirname $annotation]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no annotation summary in $annotation"
}
set missing {}
set unloaded 0
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $name]
  if {[regexp {^Found} $name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$driver net]
  set loads 0
  if {$net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics ([lrange $missing 0 4])"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk pclk}} {
  fail "clocks $clocks, not clk and pclk"
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path (setup $setup, hold $hold)"
}
puts [format "PASS %s: setup %.2f ps (TNS %.1f ps), hold %.2f ps, every loaded driver annotated (%d without loads)" $check $setup $total $hold $unloaded]
