source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_eco_routed.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc summary {tag} {
  set ends [find_timing_paths -corner fast -path_delay min -group_path_count 100000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set scan 0
  set failing 0
  foreach end $ends {
    if {[string match */SI [get_full_name [$end pin]]]} {
      incr scan
      if {[$end slack] < 0} {
        incr failing
      }
    }
  }
  puts [format "shift_hold %s: %d endpoints, %d SI pins timed, %d of them below zero, worst %.1f ps" \
    $tag [llength $ends] $scan $failing [expr {[[lindex $ends 0] slack] * 1e12}]]
}

if {$::env(SIGNOFF_MODE) ne "shift"} {
  error "shift_hold: run in shift mode"
}
summary "shift as constrained"

# GATED REGISTERS
# Holding scan_en at 1 disables the gates' CLK to GCLK arc, so for this
# reading only the registers' own SE pins are held at 1 and the gates'
# SE pins are left free, which keeps the clock through every gate.
unset_case_analysis [get_ports scan_en]
set select [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 $select
puts "shift_hold: [llength $select] register SE pins held at 1"
summary "shift with free gate SE"
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1
