# ============================================================================
# cts.mk : clock tree and repair settings of the bayfield_txu top
# ============================================================================

include $(PROJECT)/flow/bayfield_txu/config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are taken off before the tree and hung on the
# register tree after it. The tree builder's options and the repair of the
# tree with the SRAMs on it stand in the tool layer.
export PRE_CTS_TCL     = $(PROJECT)/flow/top_pre_cts.tcl
export CTS_HOOK_TCL    = $(PROJECT)/tools/hooks/top_cts.tcl
export TREE_REPAIR_TCL = $(PROJECT)/tools/hooks/top_tree.tcl

# The port budgets count from the built tree, so the constraints are read
# again after it and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/top_post_cts.tcl
export POST_CTS_SDC           = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 3
export SETUP_SLACK_MARGIN = 0

# Hold uncertainty on the SRAM clock pins up to global routing, against the
# SDC's 8 ps elsewhere.
export SRAM_HOLD_UNCERTAINTY = 30

# Levels of the register tree above the nearest leaf that clock the SRAMs.
# Their input paths had 125 ps or more of setup slack at SS into the data
# banks and 50 ps into the tag macros, which therefore go up one level less.
export SRAM_CLOCK_LEVELS_UP = fakeram_256x64 2 fakeram7_128x64 1

# SRAM clock arrival at SS against the mean register latency, in ps, as
# release 1.1's layout had them on average. Each gate is then moved to the
# tree net nearby that comes closest.
export SRAM_CLOCK_OFFSET = fakeram_256x64 -19.5 fakeram7_128x64 26.8
