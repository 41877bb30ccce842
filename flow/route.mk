# Antenna repair runs after global routing and again in detailed routing.
# The technology LEF of this kit states no antenna rules, so both passes are
# expected to find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Layer adjustments for global routing (see the script).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt.tcl

# No repair with global-route parasitics. On run 011's first tree the
# repair after global routing worked through about 1,000 of 157,000 nets
# every 12 s, after a 17-minute global route. The tree stage ends with its
# own setup and hold repair. What misses after detailed routing is to be
# repaired on the routed database with extracted parasitics, by an ECO
# step that is not written yet.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing runs its repair iterations to the end. The router
# writes its database after every iteration (pre_drt.tcl), so that a run
# stopped at the session's end still leaves its last iteration.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_drt.tcl
