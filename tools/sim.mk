# ============================================================================
# sim.mk : simulator command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SIMULATION_THREADS ?= 4
SIMULATION_SEED    ?= 1

# Gate netlists and the SRAM models carry no timescale of their own.
SIMULATION_OPTIONS   := --threads $(SIMULATION_THREADS) --timescale 1ns/1ps -nospecify
SIMULATION_NO_ASSERT := --no-assert

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# $(call simulate,FILES.f,TOP,LOG[,OPTIONS]) compiles and runs the files in
# four states from all X and writes LOG. The rule fails on the simulator's
# exit code, which is 1 on $error or a failed assertion.
define simulate
$(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(SIMULATION_SEED) $(SIMULATION_OPTIONS) $(4) \
  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
