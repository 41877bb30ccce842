set views $::env(VIEWS_DIR)
set design onaway_ldpc
set mode $::env(VIEWS_MODE)
set check "timing $::env(CORNERS) $mode"
set_thread_count 1
set failed 0
source $::env(PROJECT_DIR)/scripts/views_procs.tcl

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

# RVT
# read_liberty.tcl unsets its own loop variable, so the corner is set here.
set corner $::env(CORNERS)
lassign [rvt_problems $corner] problems summary
foreach problem $problems {
  puts "FAIL rvt $corner: $problem"
  set failed 1
}
if {![llength $problems]} {
  puts "PASS rvt $corner: $summary"
}

# CONSTRAINTS
# The view's SDC for the mode must be what the project's own SDC gives for
# that mode. It picks its port reference register at the slow corner, so
# there it is read again as the constraints session reads it, and the two
# must hold the same commands in the same order. The slack below then
# rests on those constraints. The fast corner reads the view's SDC.
set sdc $views/${design}_$mode.sdc
if {$corner eq "slow"} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc} message]} {
    fail "constraints/onaway_ldpc.sdc does not read in $mode mode ($message)"
  }
  set again [file join $views work ${design}_${mode}_again.sdc]
  file mkdir [file dirname $again]
  write_sdc -no_timestamp -digits 4 $again
  set written [lsearch -all -inline -not -regexp [sdc_commands $again] {^\s*(#|$)}]
  set given {}
  if {[file readable $sdc]} {
    set given [lsearch -all -inline -not -regexp [sdc_commands $sdc] {^\s*(#|$)}]
  }
  set count {}
  foreach line $written {
    dict incr count $line
  }
  foreach line $given {
    dict incr count $line -1
  }
  set differ 0
  dict for {line number} $count {
    if {$number != 0 && [incr differ] <= 20} {
      if {$number < 0} {
        puts "FAIL sdc $mode: the view has \"[string range $line 0 160]\", which the project's SDC does not give"
      } else {
        puts "FAIL sdc $mode: the project's SDC gives \"[string range $line 0 160]\", which the view lacks"
      }
    }
  }
  if {!$differ && $written ne $given} {
    incr differ
    puts "FAIL sdc $mode: the view has the project's commands in another order"
  }
  if {$differ} {
    puts "FAIL sdc $mode: $sdc differs from constraints/onaway_ldpc.sdc read again in $mode mode at the slow corner ($again) in $differ commands"
    set failed 1
  } else {
    puts "PASS sdc $mode: $sdc equals constraints/onaway_ldpc.sdc read again in $mode mode at the slow corner ([llength $written] commands)"
  }
} elseif {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read ($message)"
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
exit $failed
