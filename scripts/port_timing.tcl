# Port timing of the hand-off views against the func budgets: for each
# group of ports, the worst setup and hold slack of the paths from its
# inputs and to its outputs, at one corner, from the views' netlist, SPEF
# and func SDC as the top receives them. The slack counts against the
# external delays of constraints/onaway_ldpc.sdc, so a positive setup
# slack is time that the block leaves unused inside its budget.
# PORT_GROUPS lists name patterns; a group that matches no port, a group
# with no timed path, or a view that does not read stops the report.
set views $::env(VIEWS_DIR)
set design onaway_ldpc
set_thread_count 1

proc fail {message} {
  puts "FAIL port_timing $::env(CORNERS): $message"
  exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# read_liberty.tcl unsets its own loop variable, so the corner is set here.
set corner $::env(CORNERS)
if {[catch {read_verilog $views/$design.v; link_design $design} message]} {
  fail "$views/$design.v does not link ($message)"
}
if {[catch {read_spef $views/$design.spef} message]} {
  fail "$views/$design.spef does not read ($message)"
}
if {[catch {read_sdc $views/${design}_func.sdc} message]} {
  fail "$views/${design}_func.sdc does not read ($message)"
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc show {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

puts "port_timing $corner: $views, func SDC, slack in ps against the external delays"
puts [format "  %-24s %6s %9s %9s %7s %9s %9s" group inputs "in setup" "in hold" outputs "out setup" "out hold"]
foreach group $::env(PORT_GROUPS) {
  set ins [lmap port [get_ports -quiet $group] {
    expr {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports ? $port : [continue]}
  }]
  set outs [lmap port [get_ports -quiet $group] {
    expr {[get_property $port direction] eq "output" ? $port : [continue]}
  }]
  if {![llength $ins] && ![llength $outs]} {
    fail "group $group matches no port"
  }
  set figures {}
  foreach {ports option} [list $ins -from $outs -to] {
    foreach kind {max min} {
      set value ""
      if {[llength $ports]} {
        set value [worst $kind $option $ports]
        if {$value eq ""} {
          fail "group $group has no timed [dict get {max setup min hold} $kind] path $option its ports"
        }
      }
      lappend figures $value
    }
  }
  lassign $figures in_setup in_hold out_setup out_hold
  puts [format "  %-24s %6d %9s %9s %7d %9s %9s" $group [llength $ins] [show $in_setup] [show $in_hold] \
    [llength $outs] [show $out_setup] [show $out_hold]]
}
puts "PASS port_timing $corner: done"
