# DESIGN
export DESIGN_NAME        = onaway_ldpc
export DESIGN_NICKNAME    = onaway_ldpc
export PLATFORM           = asap7
export SDC_FILE           = $(PROJECT_DIR)/constraints/onaway_ldpc.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
RAMS = fakeram_256x128 fakeram7_2048x39 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY = fakeram.*

# CORNERS
# The fakeram views are typical only, so both corners read the same file
# and the SDC derates them by 10%.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flops, ties and clock buffers are LVT. RVT is read so
# that its LEF, Liberty and GDS are in every stage and view, but it is barred
# (DONT_USE in the Makefile) except for the ECO's hold swap.
export ASAP7_USE_VT = LVT SLVT RVT

# LAYERS
# Signals stay on M1 to M7, M8 and M9 carry the top's grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
# The stock metrics reports take minutes a stage at this size, and the flow
# writes its own (flow/report_place.tcl).
export SKIP_REPORT_METRICS = 1

# STAGES
include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
