# The tree stage's repair, started from its saved tree (4_1_tree.odb) with
# the port-register balance ahead of it, as flow/post_cts.tcl now runs it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_tree.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(PROJECT_DIR)/flow/port_skew.tcl
balance_port_clocks tree {estimate_parasitics -placement}
write_db $::env(RESULTS_DIR)/4_1_ports.odb
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
write_db $::env(RESULTS_DIR)/4_1_setup.odb
repair_timing_helper -hold
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
