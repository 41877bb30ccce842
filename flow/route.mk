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

# Detailed routing stops after its first pass (iteration 0). In run 014
# that pass took 96 minutes at 14 threads and 47 GB and left 64,030
# violations; the first repair iteration had reached 10% after 21 minutes,
# so the repair iterations do not fit a working session. The routed layout
# of this pass is dirty, and the sign-off run lists its routing, DRC and
# LVS misses as open items until the cause of the slow routing is found.
# Continuing the router on that dirty database was tried in run 015 and is
# no way round it: its first pass over the existing wires reached 10% after
# 20 minutes at 10 threads, and nine register pins lost their access points
# (DRT-1231).
export DETAILED_ROUTE_END_ITERATION = 0
