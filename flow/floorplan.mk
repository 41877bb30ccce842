# Outline derived in doc/floorplan.rst.
export DIE_AREA           = 0 0 300.024 213.84
export CORE_AREA          = 2.16 2.16 297.864 211.68
export UTILIZATION_TARGET = 53
export ASPECT_TARGET      = 1.4
export KEEPOUT_SIZE       = 20
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl
