source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/eco_procs.tcl
source $::env(PROJECT_DIR)/flow/grt_procs.tcl
estimate_parasitics -global_routing
file mkdir $::env(MODE_OUT)

if {$::env(MODE_SEQUENCE) eq "switch"} {
  foreach test_mode {func shift capture func} {
    read_mode $test_mode
    write_sdc -no_timestamp $::env(MODE_OUT)/switch_$test_mode.sdc
    set ends [find_timing_paths -path_delay min -from [get_ports {rst_n presetn}] -group_path_count 10 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    puts [format "modes %s: hold WNS %.1f ps, setup WNS %.1f ps, %d reset hold paths%s" $test_mode \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] [llength $ends] \
      [expr {$worst eq "" ? "" : [format ", worst %.1f ps" [expr {$worst * 1e12}]]}]]
  }

    # The earlier way: func constraints with the test modes' case analysis.
  # The SDC sets a global named mode, so the loop uses another name.
  foreach test_mode {shift capture} {
    read_mode func
    if {$test_mode eq "shift"} {
      set_case_analysis 1 [scan_enable_pins]
    }
    set_case_analysis 1 [get_ports scan_mode]
    set ends [find_timing_paths -path_delay min -from [get_ports {rst_n presetn}] -group_path_count 10 -endpoint_path_count 1]
    puts [format "modes %s on the func SDC: hold WNS %.1f ps, %d reset hold paths" $test_mode \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $ends]]
    unset_case_analysis [get_ports scan_mode]
    if {$test_mode eq "shift"} {
      unset_case_analysis [scan_enable_pins]
    }
  }
} else {
  read_mode $::env(MODE_SEQUENCE)
  write_sdc -no_timestamp $::env(MODE_OUT)/alone_$::env(MODE_SEQUENCE).sdc
}
