# Timing repair runs in the hook, after the SDC is read again with the tree
# built, so that port budgets count from the mean clock arrival.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export ICG_MAX_SINKS          = 32
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0
