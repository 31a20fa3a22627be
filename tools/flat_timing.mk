# ============================================================================
# flat_timing.mk : timer of the flat timing check
# ============================================================================

# laypnr links from Liberty alone when no LEF is read. It times both levels
# flat in seconds, where sta takes minutes for the port delays alone. The
# top's database before routing is laypnr's own, so laypnr also writes its
# netlist and wire estimate, whichever timer runs the sessions.
FLAT_TIMING_THREADS ?= 4
FLAT_TIMER          ?= $(LAYOUT_EXE) -exit -no_splash -threads $(FLAT_TIMING_THREADS)
FLAT_ESTIMATOR      := $(LAYOUT_EXE) -exit -no_splash -threads $(FLAT_TIMING_THREADS)
