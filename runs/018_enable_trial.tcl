# Setup repair of the tree stage on its balanced tree (4_1_ports.odb), with
# the launch registers of failing gate enables first moved to earlier clock
# nets (ENABLE_TRIAL pull) or as it stands (base).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_ports.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
estimate_parasitics -placement
report_worst_slack -max
report_tns

source $::env(PROJECT_DIR)/flow/port_skew.tcl
source $::env(PROJECT_DIR)/flow/gate_enables.tcl
if {$::env(ENABLE_TRIAL) eq "pull"} {
  pull_enable_launchers 500 120
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
} elseif {$::env(ENABLE_TRIAL) ne "base"} {
  error "enable_trial: unknown trial $::env(ENABLE_TRIAL)"
}
repair_timing_helper -setup
report_worst_slack -max
report_worst_slack -min
report_tns
