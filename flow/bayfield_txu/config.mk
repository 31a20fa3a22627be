# ============================================================================
# config.mk : flow settings of the bayfield_txu top
# ============================================================================

export DESIGN_NAME     = bayfield_txu
export DESIGN_NICKNAME = bayfield_txu
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export SDC_FILE = $(PROJECT)/constraints/bayfield_txu.sdc

ABSTRACT = $(BUILD)/txu_front/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(ABSTRACT)/txu_front.lef
BLOCK_SLOW_LIBS = $(ABSTRACT)/txu_front_slow.lib
BLOCK_FAST_LIBS = $(ABSTRACT)/txu_front_fast.lib
BLOCK_TYP_LIBS  = $(ABSTRACT)/txu_front_typ.lib

include $(PROJECT)/flow/common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(BUILD)/outline/outline.mk

export DIE_AREA  = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(TOP_CORE_URX) $(TOP_CORE_URY)

export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/floorplan.tcl
export IO_CONSTRAINTS      = $(PROJECT)/flow/bayfield_txu/pins.tcl

# The 643 filter pins on M4 alone crowded M4 at the output queue's output
# registers: pins alternate between two layers on each edge.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/bayfield_txu/macros.tcl
export PDN_TCL             = $(PROJECT)/flow/bayfield_txu/pdn.tcl
export OUTLINE_TCL         = $(BUILD)/outline/outline.tcl

# Rows in the SRAM pin channels keep their taps with a narrower halo.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Signals end on M7; M8 and M9 carry the supply only.
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.50
export SCAN_CHAINS       = clk:0-14 axi_clk:15-15
export SCAN_LEADS        = u_front:0-7
export SCAN_LEAD_LENGTHS = $(BUILD)/txu_front/place/results/asap7/txu_front/base/scan_chains.txt
export SCAN_EXCLUDE  = u_core_reset.* u_axi_reset.*

# Spares beside the miss table and the fill control, clear of the output
# queue, which is the densest part of the channel
export SPARE_CLUSTERS = miss:u_miss* fill:u_fill*

# The output queue packs the east end of the channel, whose M4 overflowed
# at global route with no padding: two sites each side spread it.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
