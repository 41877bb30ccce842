# ROUTE REPAIR
# Continues detailed routing on a routed database: the route stage's first
# pass, or the last snapshot of a repair run that was stopped. At this size
# each repair iteration takes hours (runs/014_route.rst), so the repair is
# run by `make route-repair`, which picks the start and may be stopped and
# started again: the router writes the database after every iteration into
# ROUTE_REPAIR_SNAPSHOTS (drt_iterN.odb), and the next run starts from the
# newest of them.
#
# On a routed database the router runs pin access again, and its first
# three iterations only route what is unrouted; the repair iterations come
# after them.
#
# Environment:
#   ROUTE_REPAIR_SNAPSHOTS      folder for the snapshots of this run
#   ROUTE_REPAIR_END_ITERATION  the router's last iteration
# Reads results/5_2_route_start.odb (a link to the start), writes
# results/5_2_route.odb when the router ends.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

foreach name {ROUTE_REPAIR_SNAPSHOTS ROUTE_REPAIR_END_ITERATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_repair: $name is not set"
  }
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "route_repair: the start database holds no routed net"
}
puts "route_repair: $routed nets routed at the start"

file mkdir $::env(ROUTE_REPAIR_SNAPSHOTS)
detailed_route_debug -snapshot_dir $::env(ROUTE_REPAIR_SNAPSHOTS)
set_debug_level DRT snapshot 1

# The route stage's arguments, with the repair's last iteration.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

log_cmd detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_REPAIR_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1 {*}$additional_args

puts "route_repair: [detailed_route_num_drvs] violations at the end"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route_repair: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
