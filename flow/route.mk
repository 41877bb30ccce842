# Antenna repair runs after global routing, and the route stage checks
# antennas after detailed routing. The technology LEF of this kit states no
# antenna rules, so both are expected to find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Layer adjustments for global routing (see the script).
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_FILLCELL_TCL     = $(PROJECT_DIR)/flow/supplies.tcl

# No repair with global-route parasitics. On run 011's first tree the
# repair after global routing worked through about 1,000 of 157,000 nets
# every 12 s, after a 17-minute global route. The tree stage ends with its
# own setup and hold repair, and what misses after detailed routing is
# repaired on the extracted routed database by the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
