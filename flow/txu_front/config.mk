# ============================================================================
# config.mk : flow settings of the txu_front partition
# ============================================================================

export DESIGN_NAME     = txu_front
export DESIGN_NICKNAME = txu_front
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export SDC_FILE = $(PROJECT)/constraints/txu_front.sdc

include $(PROJECT)/flow/common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(BUILD)/outline/outline.mk

export DIE_AREA  = 0 0 $(PARTITION_DIE_WIDTH) $(PARTITION_DIE_HEIGHT)
export CORE_AREA = $(PARTITION_MARGIN) $(PARTITION_MARGIN) \
                   $(PARTITION_CORE_URX) $(PARTITION_CORE_URY)

export IO_CONSTRAINTS     = $(PROJECT)/flow/txu_front/pins.tcl
export PRE_FLOORPLAN_TCL  = $(PROJECT)/flow/keep_registers.tcl
export PDN_TCL            = $(PROJECT)/flow/txu_front/pdn.tcl

# The collapse guard of ECO 1 reads the footprint lengths, which revision A
# registers but leaves unread.
export KEEP_REGISTERS = u_lod.stage3_length_* u_lod.stage4_length_*

# The grid and the signals end on M7, where the top's M8 joins the grid.
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The merger's compares and the scheduler's select loop overflowed global
# routing at 0.70 and no padding (51 edges, at 60% of the core). Drawn at
# 54% with a lower density and one site each side, they leave some edges
# one or two tracks over capacity, which detailed routing clears (congestion
# record).
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export SCAN_CHAINS   = clk:0-7

# Spares beside the LOD unit and the scheduler's select loop
export SPARE_CLUSTERS = lod:u_lod* sched:u_sched.select_*
