# Repair, the trees and hold buffers raised 10 um bins placed at 0.62 to
# as much as 81% of their area, and detailed routing took an hour for 60%
# of its first pass. Cells fill 37% of the free core on average.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
# Global routing after the first placement used 23% of the resources with
# 4 edges of overflow, so placement runs without the routability passes.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS            = 16
