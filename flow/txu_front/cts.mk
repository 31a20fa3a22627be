# ============================================================================
# cts.mk : clock tree and repair settings of txu_front
# ============================================================================

include $(PROJECT)/flow/txu_front/config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder's own options stand in the tool layer.
export PRE_CTS_TCL = $(PROJECT)/tools/hooks/cts.tcl

# The port budgets count from the built tree, so the constraints are read
# again after it and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/post_cts.tcl
export POST_CTS_SDC           = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired to this margin above the hold uncertainty at both
# corners: the hold lost between the flow's repair and the checks that judge
# the partition, flat timing at the top among them, rounded up with one
# picosecond in hand (specification, section 9.2).
export HOLD_SLACK_MARGIN  = 4
export SETUP_SLACK_MARGIN = 0

# ECO 2 adds logic to the scheduler's select loop, which must keep 10% of
# the period in hand. Up to global routing its registers are repaired
# against 130 ps of setup uncertainty in place of the SDC's 30, and the
# written constraints go back to the SDC's value.
export RESERVE_CELLS       = u_sched.head_* u_sched.select_* u_sched.pending_q* u_sched.occupied_q*
export RESERVE_UNCERTAINTY = 130
