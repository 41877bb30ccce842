# Timing repair runs in the hook, after the SDC is read again with the tree
# built, so that port budgets count from the mean clock arrival.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
