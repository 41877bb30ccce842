# Hold repair alone on the tree stage's database after setup repair
# (4_1_setup.odb), as the tree stage runs it or with one change (HOLD_TRIAL):
# base, allow (setup violations allowed) or delay (the HB delay cells, which
# the platform's *xp* pattern bars, freed for it).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_setup.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set trial $::env(HOLD_TRIAL)
set options {}
if {$trial eq "allow"} {
  lappend options -allow_setup_violations
} elseif {$trial eq "delay"} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
} elseif {$trial ne "base"} {
  error "hold_trial: unknown trial $trial"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$options
report_worst_slack -max
report_worst_slack -min
report_tns
