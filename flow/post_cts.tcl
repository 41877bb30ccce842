# Port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the SDC is read again here.
# ORFS has unset SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
