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

# SRAM clock arrival at SS, in ps: release 1.1's arrival at each macro on
# extracted wires (make clock-report on that release's layout). The clock
# and route stages aim at it scaled by the mean register latency of clk on
# their wire estimates against SRAM_CLOCK_REFERENCE, the mean on extracted
# wires. Each gate is moved to the tree net within SRAM_CLOCK_RADIUS um
# that comes closest.
export SRAM_CLOCK_TARGET = \
  u_banks.g_bank[0].u_bank.u_macro 386.1  u_banks.g_bank[1].u_bank.u_macro 387.0 \
  u_banks.g_bank[2].u_bank.u_macro 395.1  u_banks.g_bank[3].u_bank.u_macro 394.6 \
  u_banks.g_bank[4].u_bank.u_macro 389.5  u_banks.g_bank[5].u_bank.u_macro 388.3 \
  u_banks.g_bank[6].u_bank.u_macro 383.7  u_banks.g_bank[7].u_bank.u_macro 376.0 \
  u_banks.g_bank[8].u_bank.u_macro 384.8  u_banks.g_bank[9].u_bank.u_macro 386.4 \
  u_banks.g_bank[10].u_bank.u_macro 393.1 u_banks.g_bank[11].u_bank.u_macro 393.4 \
  u_banks.g_bank[12].u_bank.u_macro 379.5 u_banks.g_bank[13].u_bank.u_macro 382.2 \
  u_banks.g_bank[14].u_bank.u_macro 375.8 u_banks.g_bank[15].u_bank.u_macro 375.6 \
  u_tags.g_copy[0].g_pair[0].u_macro.u_macro 434.1 u_tags.g_copy[0].g_pair[1].u_macro.u_macro 435.1 \
  u_tags.g_copy[1].g_pair[0].u_macro.u_macro 430.1 u_tags.g_copy[1].g_pair[1].u_macro.u_macro 428.5
export SRAM_CLOCK_REFERENCE = 398.8
export SRAM_CLOCK_RADIUS    = 60
