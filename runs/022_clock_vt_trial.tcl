# Trial on run 022's ECO database: move named clock cells from LVT to SLVT
# so that the registers behind them are clocked earlier, and time one mode
# from the project SDC on the extracted route before and after.
#   TRIAL_MODE   func, shift or capture
#   TRIAL_SWAPS  clock cell names (empty: time only)
#   TRIAL_ODB    database to read (full path); TRIAL_OUT database to write
# Run through the flow's make with RUN_SCRIPT set to this file. Each mode
# is a session of its own, as in the ECO stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco_procs.tcl
source $::env(PROJECT_DIR)/flow/eco_modes.tcl
set mode $::env(TRIAL_MODE)
set swaps [expr {[info exists ::env(TRIAL_SWAPS)] ? $::env(TRIAL_SWAPS) : ""}]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_parasitics $::env(RESULTS_DIR)/5_eco_routed.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {$mode eq "shift"} {
  set gate_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend gate_enables $pin
    }
  }
  set_case_analysis 0 $gate_enables
}

# A path end lives until the next search, so each is read at once.
proc path_text {path_end} {
  return [format "%.1f ps at %s from %s" [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end pin]] [get_full_name [lindex [[$path_end path] pins] 0]]]
}

proc corner_summary {tag} {
  foreach corner {slow fast} {
    set setup [path_text [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1] 0]]
    set hold [path_text [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1] 0]]
    puts "trial $tag $corner: setup $setup; hold $hold"
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    puts "trial $tag hold miss: [path_text $path_end]"
  }
}

corner_summary before
set block [ord::get_db_block]
foreach name $swaps {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin
  puts "trial: $name $master to $twin"
  $inst swapMaster [[ord::get_db] findMaster $twin]
}
if {[llength $swaps] > 0} {
  corner_summary after
  if {[info exists ::env(TRIAL_OUT)]} {
    write_db $::env(TRIAL_OUT)
  }
}
