source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if { ![grt::have_routes] } {
  error "detail_route: the database has no global route"
}
set_propagated_clock [all_clocks]

# PASS SCHEDULE
# The router runs one pass at a time so that each pass is logged with its
# count, time and memory, and so that the schedule is the flow's own. It is
# the router's stock schedule without its passes 1 and 2. Those rip up and
# reroute every net of every window that holds a marker. After the first
# pass of runs 016 and 017 about seven markers stood in every window, so
# each of them was a second full route of the die, at about two hours each.
# The passes from 3 on rip up only the nets at markers, with marker costs.
# Arguments: window size in global-route cells, offset, maze iterations,
# costs of shapes, markers and fixed shapes, marker decay, rip-up mode
# (0 markers, 1 all, 2 near markers) and guide following.
set shape 8
set marker 32
set passes [list \
  [list 7  0 3      $shape             0      $shape 0.95 1 1] \
  [list 7  0 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -1 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -2 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -3 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -4 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -5 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -6 8      $shape       $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7  0 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -5 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -6 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -3 8      $shape       $marker [expr {4 * $shape}] 0.95 1 0] \
  [list 7  0 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -5 8      $shape       $marker [expr {10 * $shape}] 0.95 2 0] \
  [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 5 -2 8      $shape       $marker [expr {10 * $shape}] 0.95 1 0] \
  [list 7  0 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -4 8      $shape       $marker [expr {50 * $shape}] 0.95 2 0] \
  [list 7 -5 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 0 0] \
  [list 7 -6 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 0 0] \
  [list 3 -1 8      $shape       $marker [expr {50 * $shape}] 0.95 1 0]]

proc memory_gb {field} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {![regexp "$field:\\s+(\\d+) kB" $text -> kb]} {
    error "detail_route: no $field in /proc/self/status"
  }
  return [format %.1f [expr {$kb / 1048576.0}]]
}

# MARKER REPORTS
# The router writes every pass's markers to 5_route_drc.rpt-N.rpt (N from
# 0) when its debug group 'report' is on. Its -drc_report_iter_step leaves
# out pass 0, whose markers show where the first full route fails.
set_debug_level DRT report 1

# PIN ACCESS AND TRACK ASSIGNMENT
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -single_step_dr
set record [open $::env(REPORTS_DIR)/5_route_passes.txt w]
puts $record [format "setup: %d s, %s GB, peak %s GB, %d threads" [expr {[clock seconds] - $start}] \
  [memory_gb VmRSS] [memory_gb VmHWM] [ord::thread_count]]
flush $record

# PASSES
# A marker-driven pass on a database without markers returns at once and
# reports zero, so the first pass, which routes every net, must take real
# time before any count is believed. Later passes may take no time when
# only a few markers are left.
# Passes end early once the count has not fallen for four passes in a
# row. In run 021 the last two markers stood from pass 4 to pass 31, so
# 27 passes changed nothing.
set count -1
set best -1
set stalled 0
foreach arguments $passes pass [lsearch -all $passes *] {
  set start [clock seconds]
  drt::step_dr {*}$arguments
  set count [drt::detailed_route_num_drvs]
  set seconds [expr {[clock seconds] - $start}]
  set line [format "pass %2d: {%s} %d violations, %d s, %s GB, peak %s GB" $pass $arguments $count \
    $seconds [memory_gb VmRSS] [memory_gb VmHWM]]
  puts "detail_route $line"
  puts $record $line
  flush $record
  if {$pass == 0 && $seconds < 60} {
    error "detail_route: the first pass returned in $seconds s"
  }
  if {$count == 0} {
    break
  }
  if {$best < 0 || $count < $best} {
    set best $count
    set stalled 0
  } elseif {[incr stalled] >= 4} {
    puts $record "detail_route: no fewer than $best violations in the last four passes, stopped after pass $pass"
    puts "detail_route: no fewer than $best violations in the last four passes, stopped after pass $pass"
    break
  }
}
if {$count > 0} {
  puts $record "detail_route: $count violations left after the last pass"
  puts "detail_route: $count violations left after the last pass"
}
close $record
drt::step_end

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "detail_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
