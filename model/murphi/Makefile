# ============================================================================
# Makefile : Murphi checks of the miss, fill and replay protocol
# ============================================================================

MURPHI_BUILD   ?= $(abspath ../../build/murphi)
MURPHI_THREADS ?= 4
MURPHI_LIMIT   ?= 300
export MURPHI_BUILD MURPHI_THREADS MURPHI_LIMIT

CHECK = ./check.sh

.PHONY: model mutants all
.PHONY: messages pipeline_one_set pipeline_two_sets pipeline_reset pipeline_hold
.PHONY: mutant_stale_wire mutant_lazy_l1 mutant_merge mutant_wait mutant_line_first mutant_threshold

all: model mutants

# ----------------------------------------------------------------------------
# Configurations that must pass
# ----------------------------------------------------------------------------

model: messages pipeline_one_set pipeline_two_sets pipeline_reset pipeline_hold

messages:
	$(CHECK) txu_messages.m $@ pass

pipeline_one_set:
	$(CHECK) txu_pipeline.m $@ pass

pipeline_two_sets:
	$(CHECK) txu_pipeline.m $@ pass NSET=2

pipeline_reset:
	$(CHECK) txu_pipeline.m $@ pass NRESET=1 NGROUP=3

pipeline_hold:
	$(CHECK) txu_pipeline.m $@ pass WIDTH=1 NLINE=2 NREPLAY=5 THRESHOLD=5 NGROUP=6 NENTRY=3 COVERAGE=false

# ----------------------------------------------------------------------------
# Mutants that must fail
# ----------------------------------------------------------------------------

mutants: mutant_stale_wire mutant_lazy_l1 mutant_merge mutant_wait mutant_line_first mutant_threshold

mutant_stale_wire:
	$(CHECK) txu_messages.m $@ fail STALE_WIRE=true

mutant_lazy_l1:
	$(CHECK) txu_messages.m $@ fail LAZY_L1=true

mutant_merge:
	$(CHECK) txu_pipeline.m $@ fail MERGE_TAGS=false

mutant_wait:
	$(CHECK) txu_pipeline.m $@ fail WAIT_HOLD=false

mutant_line_first:
	$(CHECK) txu_pipeline.m $@ fail LINE_FIRST=false

mutant_threshold:
	$(CHECK) txu_pipeline.m $@ fail WIDTH=1 NLINE=2 NREPLAY=5 THRESHOLD=4 NGROUP=6 NENTRY=3 COVERAGE=false
