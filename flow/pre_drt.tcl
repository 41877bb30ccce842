# ITERATION SNAPSHOTS
file mkdir $::env(RESULTS_DIR)/drt_snapshots
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
set_debug_level DRT snapshot 1
