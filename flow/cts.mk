# Timing repair runs in the hook, after the SDC is read again with the tree
# built, so that port budgets count from the mean clock arrival.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export ICG_MAX_SINKS          = 32
export ICG_MAX_SPAN           = 20
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
# Hold is closed here with a margin of the gap between placement estimates
# and extraction, which read hold 35 ps better than extraction on run 017's
# routed first pass, so that the routed database needs no new hold cells.
export HOLD_SLACK_MARGIN      = 40
# Setup repair after the tree works on the worst path only. In run 015,
# repair over all 6,532 failing endpoints reached its best slack (-130.6 ps,
# a clock gate's enable) at iteration 279 and was still running an hour
# later, at iteration 1,670, with all 6,532 endpoints failing. A tenth of
# them and -max_iterations ran the same course.
# In a trial on the same database, repair of the worst path alone left that
# phase after 466 iterations and 10 minutes, but the last-gasp phase that
# follows ran through the 2,368 endpoints still failing for nearly 600
# more iterations without moving the worst slack, so it is skipped too.
# The rest is left to the repair on the routed database.
export TNS_END_PERCENT        = 0
export SKIP_LAST_GASP         = 1
export SETUP_SLACK_MARGIN     = 0
