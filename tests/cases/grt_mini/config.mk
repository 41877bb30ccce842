export DESIGN_NAME       = grt_mini
export DESIGN_NICKNAME   = grt_mini
export PLATFORM          = asap7
export VERILOG_FILES     = $(PROJECT_DIR)/tests/cases/grt_mini/grt_mini.v
export SDC_FILE          = $(PROJECT_DIR)/constraints/onaway_ldpc.sdc

export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT      = LVT SLVT

export CORE_UTILIZATION  = 40
export PLACE_DENSITY     = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# Timing is left to the global-route stage under trial.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_LAST_GASP         = 1

include $(PROJECT_DIR)/flow/route.mk
