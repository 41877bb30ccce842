# DESIGN
export DESIGN_NAME        = onaway_ldpc
export DESIGN_NICKNAME    = onaway_ldpc
export PLATFORM           = asap7
export VERILOG_FILES      = $(PROJECT_DIR)/tests/cases/views_small/onaway_ldpc.sv
export SDC_FILE           = $(PROJECT_DIR)/constraints/onaway_ldpc.sdc
export SYNTH_HDL_FRONTEND = slang

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT   = LVT SLVT RVT

# FLOORPLAN
export DIE_AREA          = 0 0 64.8 64.8
export CORE_AREA         = 2.16 2.16 62.64 62.64
export PLACE_DENSITY     = 0.5
export PDN_TCL           = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1
# Timing is not closed on this stand-in, so the repairs after the tree and
# after global routing are left out.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1
