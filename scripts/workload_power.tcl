proc fail {message} {
  puts "FAIL workload_power: $message"
  exit 1
}

foreach name {CHECK_DB POWER_ACTIVITY POWER_MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CHECK_DB)
set activity_file $::env(POWER_ACTIVITY)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
proc check_inputs {args} {
  foreach input $args {
    if {$input ne "" && (![file readable $input] || [file size $input] == 0)} {
      fail "$input is missing or empty"
    }
  }
}
check_inputs $activity_file $::env(POWER_MACROS)

# WORKLOAD ACTIVITY
# Toggles a clk cycle and the share of time at 1, for each register bit and
# input port bit of the RTL over the workload's window.
set registers [dict create]
set inputs [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4 || [lindex $line 0] ni {register port}} {
    fail "$activity_file: unparsed line '[string range $line 0 79]'"
  }
  lassign $line kind name activity duty
  if {$kind eq "register"} {
    dict set registers $name [list $activity $duty]
  } else {
    dict set inputs $name [list $activity $duty]
  }
}
close $handle
if {[dict size $registers] == 0} {
  fail "$activity_file lists no register"
}

# SLOW CORNER
check_inputs $database $spef
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  fail "$database holds no block"
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set source "extracted ($spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "workload_power: $database at SS, parasitics $source"

proc power_figure {label} {
  sta::redirect_string_begin
  report_power -digits 5
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    fail "no Total line in report_power for the $label activity"
  }
  puts [format "workload_power: %-8s activity %7.2f mW (internal %.2f, switching %.2f, leakage %.2f)" \
    $label [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  return [expr {$total * 1e3}]
}

# DEFAULT ACTIVITY
set default_mw [power_figure default]

# A flop keeps its RTL register's name with _reg after it. SDFH has only
# QN, which is the register inverted.
set flops 0
set annotated 0
set unmatched {}
foreach pin [all_registers -edge_triggered -output_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  set name [get_full_name $pin]
  if {![regexp {^(.*)_reg/(\w+)$} $name -> register output] || ![dict exists $registers $register]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $registers $register] activity duty
  if {$output eq "QN"} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -activity $activity -duty $duty
  incr annotated
}
if {$flops == 0} {
  fail "no flop outputs in $database"
}

set ports 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $inputs $name]} {
    lassign [dict get $inputs $name] activity duty
    set_power_activity -input_ports $port -activity $activity -duty $duty
    incr ports
  }
}

set share [expr {100.0 * $annotated / $flops}]
puts [format "workload_power: %d of %d flops (%.1f%%) and %d of %d input ports annotated from the workload" \
  $annotated $flops $share $ports [llength [all_inputs -no_clocks]]]
if {[llength $unmatched]} {
  puts "workload_power: flops with no RTL register, first [join [lrange $unmatched 0 4] {, }]"
}

# Below this share the figure would rest more on the default activity than
# on the workload.
set floor 90
if {$share < $floor} {
  fail [format "only %.1f%% of the flops matched an RTL register, at least %d%% needed" $share $floor]
}
set workload_mw [power_figure workload]
puts [format "workload_power: workload over default %.2f" [expr {$workload_mw / $default_mw}]]

# STATED MACRO POWER
# The fakeram views carry no power, so the macros' stated figures are added
# as sign-off adds them.
set stated [dict create]
set handle [open $::env(POWER_MACROS)]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    fail "$::env(POWER_MACROS): unparsed line '$line'"
  }
  dict set stated {*}$line
}
close $handle
set macro_mw 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $stated $master]} {
    fail "no stated power for the macro $master"
  }
  set macro_mw [expr {$macro_mw + [dict get $stated $master]}]
  incr macros
}
puts [format "workload_power: %d macros at their stated power, %.2f mW; with them, default %.2f mW and workload %.2f mW" \
  $macros $macro_mw [expr {$default_mw + $macro_mw}] [expr {$workload_mw + $macro_mw}]]
puts "PASS workload_power: done"
exit 0
