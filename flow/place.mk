# Repair, the trees and hold buffers raised 10 um bins placed at 0.62 to
# as much as 81% of their area, and detailed routing took an hour for 60%
# of its first pass. Cells fill 37% of the free core on average.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
# One free site each side of every cell. Most of the first route's 64,030
# violations were M2 end-of-line and short markers between the pin-access
# wires of abutting cells; cells fill 37% of the free core, so the padding
# fits.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Global routing after the first placement used 23% of the resources with
# 4 edges of overflow, so placement runs without the routability passes.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/supplies.tcl
export SCAN_CHAINS            = 16
