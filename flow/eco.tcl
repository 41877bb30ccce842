# The route stage's filled database (5_3_fillcell.odb) is never written
# here, so the stage can run again from the same start. Each step is a
# session of its own (ECO_STEP), because a mode's constraints can't be
# taken back in a session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco_procs.tcl
source $::env(PROJECT_DIR)/flow/eco_modes.tcl
source $::env(PROJECT_DIR)/flow/db_names.tcl
source $::env(PROJECT_DIR)/flow/slvt_swap.tcl
source $::env(PROJECT_DIR)/flow/rvt_swap.tcl
source $::env(PROJECT_DIR)/flow/clock_vt_swap.tcl
set step $::env(ECO_STEP)
set spef $::env(RESULTS_DIR)/5_eco_routed.spef
set setup_file $::env(RESULTS_DIR)/5_eco_func_setup.txt
set test_swaps $::env(RESULTS_DIR)/5_eco_rvt_test.txt

switch $step {
  extract {
    # EXTRACTION
    load_design 5_3_fillcell.odb 5_route.sdc
    set_thread_count $::env(NUM_CORES)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef

    # The route's SDC as handed over, and with every capture pin's own
    # uncertainty removed, which leaves the clocks' 28 ps and 8 ps.
    mode_summary "route sdc" func
    worst_paths route_sdc
    unset_clock_uncertainty -setup -hold [capture_clock_pins]
    mode_summary "route sdc, pin values unset" func
    worst_paths route_sdc_unset
  }

  func {
    load_mode 5_3_fillcell.odb func $spef
    mode_summary before func
    vt_shares before
    report_power -corner slow > $::env(REPORTS_DIR)/5_eco_power_before.txt

    # VT SWAP
    # LVT and SLVT cells share footprints and pins, so the swap keeps every
    # wire and needs no new route. The SLVT allowance is 28% of the cells;
    # the swap stops at 25% so that a repair after it keeps room for its
    # own.
    for {set round 1} {$round <= 5 && [sta::worst_slack_cmd max] < 0} {incr round} {
      if {[slvt_swap 25 20000] == 0} {
        break
      }
      mode_summary "slvt $round" func
    }

    # RVT SWAP
    # Hold misses of up to 10 ps. Larger ones need delay cells and a route.
    if {[sta::worst_slack_cmd min] < 0} {
      rvt_swap 10 2000
      mode_summary rvt func
    }

    # CLOCK VT SWAP
    # Hold misses of up to 10 ps that no data cell can close. Every mode
    # is timed again from the swapped database in the sessions below.
    if {[sta::worst_slack_cmd min] < 0} {
      clock_vt_swap 10 200 4
      mode_summary "clock vt" func
    }
    save_func_setup $setup_file
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
  }

  shift - capture {
    set start [expr {$step eq "shift" ? "5_4_eco_func.odb" : "5_4_eco_shift.odb"}]
    load_mode $start $step $spef
    mode_summary before $step
    set ::rvt_swapped {}
    if {[sta::worst_slack_cmd min] < 0} {
      rvt_swap 10 2000 [read_func_setup $setup_file]
    }
    mode_summary after $step
    set out [open $test_swaps a]
    foreach name $::rvt_swapped {
      puts $out $name
    }
    close $out
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$step.odb
  }

  verify_shift - verify_capture {
    # A swap in a session leaves its timing only approximately updated, so
    # every mode is timed again from a fresh load of the swapped database.
    set mode [string range $step 7 end]
    load_mode 5_4_eco_capture.odb $mode $spef
    mode_summary after $mode
    worst_paths after_$mode
  }

  check {
    load_mode 5_4_eco_capture.odb func $spef
    mode_summary "test swaps" func

    # A test-mode swap that a failing func setup path runs through goes
    # back to LVT.
    set swapped [split [string trim [exec cat $test_swaps]] \n]
    set undone 0
    if {[llength $swapped] > 0 && [sta::worst_slack_cmd max] < 0} {
      set failing [dict create]
      foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 \
                          -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
          dict set failing [get_full_name [$pin instance]] 1
        }
      }
      set block [ord::get_db_block]
      foreach name $swapped {
        if {[dict exists $failing $name]} {
          set inst [eco_db_inst $name]
          regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} lvt
          $inst swapMaster [[ord::get_db] findMaster $lvt]
          incr undone
        }
      }
    }
    puts "eco check: [llength $swapped] test-mode RVT swaps, $undone undone on failing func setup paths"
    mode_summary after func
    vt_shares after
    report_power -corner slow > $::env(REPORTS_DIR)/5_eco_power_after.txt
    worst_paths after
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  }

  default {
    error "eco: unknown step $step"
  }
}
