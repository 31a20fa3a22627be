# ============================================================================
# tools.mk : tool names, synthesis and equivalence recipes
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS_EXE   := gatesyn
LAYOUT_EXE      := laypnr
SIMULATOR_EXE   := poppy
EQUIVALENCE_EXE := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUTDIR) runs tools/synth.tcl with the SYNTH_*
# variables of the calling rule in the environment.
SYNTHESIS_SCRIPT := $(PROJECT)/tools/synth.tcl

define synthesize
$(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT) $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -h 'FLOW-04[0-6]' $(2)/synth.log
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
include $(PROJECT)/tools/equiv.mk

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
include $(PROJECT)/tools/sim.mk
include $(PROJECT)/tools/flat_timing.mk
