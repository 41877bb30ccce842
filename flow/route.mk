# Antenna repair runs after global routing, and the route stage checks
# antennas after detailed routing. The technology LEF of this kit states no
# antenna rules, so both are expected to find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Layer adjustments for global routing (see the script).
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_grt.tcl
export POST_FILLCELL_TCL     = $(PROJECT_DIR)/flow/supplies.tcl

# The stock repair after global routing stays off: on run 011's first tree
# it worked through about 1,000 of 157,000 nets every 12 s. The flow's own
# repair (flow/post_grt.tcl) repairs setup and hold with global-route
# parasitics, with a hold margin for each class of capture pin and a cell
# budget, so that the detailed route starts with timing met.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/post_grt.tcl
# Margins in ps from run 019's comparison of the global route with the
# extracted route (runs/020_correlation.rst): setup by the mean gap, hold
# by the 5th percentile of each class. Enables had no hold gap and get none.
export GRT_SETUP_MARGIN        ?= 35
export GRT_SETUP_ITERATIONS    ?= 600
export GRT_HOLD_MARGINS        ?= register 15 port 15 sram 20
export GRT_HOLD_BUFFER_PERCENT ?= 5
