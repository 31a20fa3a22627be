# ============================================================================
# common.mk : flow settings shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. RVT is read only for
# the port driver of the constraints and is barred from use.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

RVT_DRIVER = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call RVT_DRIVER,SS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call RVT_DRIVER,FF) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(call RVT_DRIVER,TT) $(MACRO_LIBS) $(BLOCK_TYP_LIBS)

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/setRC.tcl

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
export PRE_MACRO_PLACE_TCL           = $(PROJECT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT)/flow/spares.tcl

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# One cluster holds 26 gates, enough for either ECO's patch with room.
export SPARE_CELLS = NAND2x1_ASAP7_75t_L:4 NOR2x1_ASAP7_75t_L:4 INVx2_ASAP7_75t_L:4 \
                     AOI22x1_ASAP7_75t_L:2 OAI22x1_ASAP7_75t_L:2 AO21x1_ASAP7_75t_L:2 \
                     AND2x2_ASAP7_75t_L:2 OR2x2_ASAP7_75t_L:2 XOR2x1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:2
