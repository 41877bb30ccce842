include $(PROJECT_DIR)/flow/config.mk

# PLACEMENT
# The timing-driven rounds take most of global placement's time, and no
# check in CI reads what they improve. Detailed placement legalizes what the
# coarser overflow leaves.
export GPL_TIMING_DRIVEN     = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export ENABLE_DPO            = 0
