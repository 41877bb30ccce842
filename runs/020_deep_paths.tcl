# TREE STAGE DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
report_worst_slack -max -digits 1

# WORST ENDPOINTS
# Every group's worst endpoints, clock-gate enables included. The parser
# drops the enables and keeps the worst 100 of the rest.
set report $::env(OUTPUT_DIR)/deep_paths_report.txt
report_checks -corner slow -path_delay max -group_path_count 600 -endpoint_path_count 1 \
  -fields {input_pins fanout} -digits 2 > $report
puts "deep_paths: [file size $report] bytes in $report"
