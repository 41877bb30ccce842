# Outline derived in doc/floorplan.rst.
export DIE_AREA           = 0 0 356.4 255.96
export CORE_AREA          = 2.16 2.16 354.24 253.8
export UTILIZATION_TARGET = 53
export ASPECT_TARGET      = 1.4
export KEEPOUT_SIZE       = 20
# ABC's buffers are removed here and repair adds back those that timing needs.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl
