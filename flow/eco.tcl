# The route stage's filled database (5_3_fillcell.odb) is never written
# here, so the stage can run again from the same start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Port budgets count from the mean clock arrival at the port registers, as
# in the tree stage.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_procs.tcl

define_process_corner -ext_model_index 0 X
extract routed
summary routed
test_mode_hold routed
report_power -corner slow > $::env(REPORTS_DIR)/5_eco_power_before.txt

# VT SWAP
# LVT and SLVT cells share footprints and pins, so the swap keeps every
# wire and needs no new route. The SLVT allowance is 28% of the cells; the
# swap stops at 25% so that a repair after it keeps room for its own.
source $::env(PROJECT_DIR)/flow/slvt_swap.tcl
for {set round 1} {$round <= 5 && [sta::worst_slack_cmd max] < 0} {incr round} {
  if {[slvt_swap 25 20000] == 0} {
    break
  }
  summary "slvt $round"
}
test_mode_hold swapped

# RVT SWAP
# Hold misses of up to 10 ps, in func and in both test modes. Larger ones
# need delay cells and the ECO route.
source $::env(PROJECT_DIR)/flow/rvt_swap.tcl
if {[sta::worst_slack_cmd min] < 0} {
  rvt_swap 10 2000
  summary rvt
}
test_mode_hold rvt [list rvt_swap 10 2000]
report_power -corner slow > $::env(REPORTS_DIR)/5_eco_power_after.txt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
