# ============================================================================
# eco.mk : revision copies of the RTL with the functional ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# rtl/ stays revision A. Each later revision is a copy of it in
# build/REVISION/rtl with its ECO patches applied in order. A patch must
# apply without fuzz. The patches go onto a fresh copy, which replaces the
# revision's sources only once all of them have applied, and only where
# they differ, so that a sign-off run reading them is never left without
# its files.
.PHONY: rev-a1 rev-b synth-front-rev-a1 synth-front-rev-b

REVISION_PATCHES_rev_a1 := eco/eco1.patch
REVISION_PATCHES_rev_b  := eco/eco1.patch eco/eco2.patch

PATCH_OPTIONS := -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch

# $(call revision,NAME)
define revision
rm -rf $(BUILD)/$(1).new
mkdir -p $(BUILD)/$(1).new
cp -r rtl $(BUILD)/$(1).new/rtl
for patch_file in $(REVISION_PATCHES_$(1)); do \
  patch $(PATCH_OPTIONS) -d $(BUILD)/$(1).new -i $(PROJECT)/$$patch_file \
    || { echo "$$patch_file does not apply to rtl/"; exit 1; }; \
done
mkdir -p $(BUILD)/$(1)
if diff -r -q $(BUILD)/$(1).new/rtl $(BUILD)/$(1)/rtl > /dev/null 2>&1; then \
  echo "$(1): sources unchanged"; \
else \
  rm -rf $(BUILD)/$(1)/rtl && mv $(BUILD)/$(1).new/rtl $(BUILD)/$(1)/rtl; \
fi
rm -rf $(BUILD)/$(1).new
endef

rev-a1:
	$(call revision,rev_a1)

rev-b:
	$(call revision,rev_b)

# ----------------------------------------------------------------------------
# Synthesis of a revision
# ----------------------------------------------------------------------------
# The partition of a revision is synthesized by the rules above, with its
# own sources and its own build folder.
synth-front-rev-a1: rev-a1
	$(MAKE) --no-print-directory synth-front BUILD=$(BUILD)/rev_a1 \
	  FRONT_RTL='$(FRONT_UNITS:%=$(BUILD)/rev_a1/rtl/%.sv)'

synth-front-rev-b: rev-b
	$(MAKE) --no-print-directory synth-front BUILD=$(BUILD)/rev_b \
	  FRONT_RTL='$(FRONT_UNITS:%=$(BUILD)/rev_b/rtl/%.sv)'

# ----------------------------------------------------------------------------
# ECO layout of the partition
# ----------------------------------------------------------------------------
# Each ECO starts from the routed database of the one before it: ECO 1 from
# revision A's partition, ECO 2 from ECO 1's result, which gives revision
# B. The patch is found by scripts/eco_patch.py from the routed netlist and
# the netlist synthesized from the patched RTL, and flow/eco/eco.tcl
# applies, places and routes it. The stock flow's final stage and GDS merge
# then run in the ECO's own work folder. The final DEF is copied last, once
# scripts/eco_count.py has passed the ECO's size and frozen parts.
.PHONY: eco1-front eco2-front equiv-eco1-front equiv-eco2-front

ECO1_FRONT := $(BUILD)/txu_front_eco1
ECO2_FRONT := $(BUILD)/txu_front_rev_b
ECO_RESULTS = $(1)/place/results/asap7/txu_front/base

ECO1_START   := $(call results,txu_front)
ECO2_START   := $(call ECO_RESULTS,$(ECO1_FRONT))
ECO1_NETLIST := $(BUILD)/rev_a1/txu_front/synth/txu_front.v
ECO2_NETLIST := $(BUILD)/rev_b/txu_front/synth/txu_front.v

ECO_SCRIPTS := scripts/eco_patch.py scripts/eco_count.py flow/eco/eco.tcl flow/txu_front/route.mk flow/post_final.tcl
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/txu_front/route.mk WORK_HOME=$(1)/place \
  OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

# Spares farther than this from a new gate's place are not taken (um)
ECO_SPARE_REACH := 40

# $(call eco_layout,DIR,START RESULTS,START DEF,NEW NETLIST,PREFIX)
define eco_layout
mkdir -p $(1)/final $(call ECO_RESULTS,$(1))
rm -f $(1)/place/reports/asap7/txu_front/base/slack.txt
python3 scripts/eco_patch.py --base $(2)/6_final.v --new $(4) --prefix $(5) \
  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --hold scan_en=0 --free-ports 'scan_out*' \
  --exclude 'spare_*' --spare-cells '$(SPARE_CELLS)' --out $(1)/patch.tcl | tee $(1)/patch.txt
cp $(2)/6_final.odb $(call ECO_RESULTS,$(1))/5_0_start.odb
cp $(2)/6_final.sdc $(call ECO_RESULTS,$(1))/5_0_start.sdc
rm -f $(call ECO_RESULTS,$(1))/5_route.odb
$(call ECO_FLOW,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
  ECO_PATCH=$(1)/patch.tcl ECO_SPARE_REACH=$(ECO_SPARE_REACH)
test -f $(call ECO_RESULTS,$(1))/5_route.odb
cp $(2)/6_final.sdc $(call ECO_RESULTS,$(1))/5_route.sdc
$(call ECO_FLOW,$(1)) do-finish do-gds
python3 scripts/eco_count.py $(3) $(call ECO_RESULTS,$(1))/6_final.def | tee $(1)/count.txt
cp $(call ECO_RESULTS,$(1))/6_final.gds $(1)/final/final.gds
cp $(call ECO_RESULTS,$(1))/6_final.v $(1)/final/final.v
cp $(call ECO_RESULTS,$(1))/6_final.spef $(1)/final/final.spef
cp $(call ECO_RESULTS,$(1))/6_final.def $(1)/final/final.def
endef

# The spare gates of a cluster, as flow/common.mk gives them to the flow
SPARE_CELLS := $(shell sed -n '/^export SPARE_CELLS/,/[^\\]$$/p' flow/common.mk | sed 's/.*= *//; s/\\//')

eco1-front: $(ECO1_FRONT)/final/final.def
eco2-front: $(ECO2_FRONT)/final/final.def

# The revisions' synthesis is stamped by content, so these netlists change
# only when their sources do.
$(ECO1_NETLIST): FORCE
	$(MAKE) --no-print-directory synth-front-rev-a1

$(ECO2_NETLIST): FORCE
	$(MAKE) --no-print-directory synth-front-rev-b

$(ECO1_FRONT)/final/final.def: $(FRONT_FINAL)/final.def $(ECO1_NETLIST) $(ECO_SCRIPTS)
	$(call eco_layout,$(ECO1_FRONT),$(ECO1_START),$(FRONT_FINAL)/final.def,$(ECO1_NETLIST),eco1)

$(ECO2_FRONT)/final/final.def: $(ECO1_FRONT)/final/final.def $(ECO2_NETLIST) $(ECO_SCRIPTS)
	$(call eco_layout,$(ECO2_FRONT),$(ECO2_START),$(ECO1_FRONT)/final/final.def,$(ECO2_NETLIST),eco2)

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlists
# ----------------------------------------------------------------------------
# Each routed ECO netlist against its patched RTL, with the settings of
# equiv-front: scan_out off both sides and scan_en held low.
equiv-eco1-front: $(ECO1_FRONT)/final/final.def
	$(call equivalence,txu_front,$(ECO1_FRONT)/equiv)

equiv-eco2-front: $(ECO2_FRONT)/final/final.def
	$(call equivalence,txu_front,$(ECO2_FRONT)/equiv)

equiv-eco1-front: EQUIV_RTL     = $(FRONT_UNITS:%=$(BUILD)/rev_a1/rtl/%.sv)
equiv-eco1-front: EQUIV_NETLIST = $(ECO1_FRONT)/final/final.v
equiv-eco1-front: EQUIV_STAGES  = $(BUILD)/rev_a1/txu_front/synth/stages
equiv-eco2-front: EQUIV_RTL     = $(FRONT_UNITS:%=$(BUILD)/rev_b/rtl/%.sv)
equiv-eco2-front: EQUIV_NETLIST = $(ECO2_FRONT)/final/final.v
equiv-eco2-front: EQUIV_STAGES  = $(BUILD)/rev_b/txu_front/synth/stages

equiv-eco1-front equiv-eco2-front: EQUIV_LIBS         = $(FRONT_EQUIV_LIBS)
equiv-eco1-front equiv-eco2-front: EQUIV_BLACKBOX     =
equiv-eco1-front equiv-eco2-front: EQUIV_CLOCKS       = clk
equiv-eco1-front equiv-eco2-front: EQUIV_RESETS       = rst_n=0
equiv-eco1-front equiv-eco2-front: EQUIV_RESET_CYCLES = 2
equiv-eco1-front equiv-eco2-front: EQUIV_CONSTANTS    = scan_en=0
equiv-eco1-front equiv-eco2-front: EQUIV_REMOVE_PORTS = scan_out

# ----------------------------------------------------------------------------
# Views of revision B's partition
# ----------------------------------------------------------------------------
# One session a corner, from constraints without the port driver, as for
# revision A's abstract.
.PHONY: abstract-front-rev-b final-top-rev-b

ECO2_ABSTRACT       := $(ECO2_FRONT)/abstract
ECO2_ABSTRACT_VIEWS := $(ECO2_ABSTRACT)/txu_front.lef \
  $(foreach corner,slow typ fast,$(ECO2_ABSTRACT)/txu_front_$(corner).lib)

abstract-front-rev-b: $(ECO2_ABSTRACT_VIEWS)

$(ECO2_ABSTRACT_VIEWS) &: $(ECO2_FRONT)/final/final.def flow/abstract.tcl
	mkdir -p $(ECO2_ABSTRACT)
	grep -v '^set_driving_cell' $(call ECO_RESULTS,$(ECO2_FRONT))/6_final.sdc > $(ECO2_ABSTRACT)/views.sdc
	for corner in slow typ fast; do \
	  $(call ECO_FLOW,$(ECO2_FRONT)) run RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_DIR=$(ECO2_ABSTRACT); \
	done

# ----------------------------------------------------------------------------
# Top of revision B
# ----------------------------------------------------------------------------
# Both ECOs lie inside the partition, whose pins and outline are frozen, so
# the top's routed database stays as it is. Its final stage is run again
# with revision B's partition views and GDS. The top's database holds the
# partition's LEF from revision A, so revision B's must be the same file.
# The chains that continue from the partition grow by the flops that ECO 2
# put on them.
TOP_REV_B         := $(BUILD)/bayfield_txu_rev_b
TOP_REV_B_RESULTS := $(TOP_REV_B)/place/results/asap7/bayfield_txu/base

TOP_REV_B_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/bayfield_txu/route.mk WORK_HOME=$(TOP_REV_B)/place \
  OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' ABSTRACT=$(ECO2_ABSTRACT) ADDITIONAL_GDS=$(ECO2_FRONT)/final/final.gds

final-top-rev-b: $(TOP_REV_B)/final/final.def

$(TOP_REV_B)/final/final.def $(TOP_REV_B)/final/final.gds &: $(TOP_FINAL)/final.def \
    $(ECO2_FRONT)/final/final.gds $(ECO2_ABSTRACT_VIEWS) $(TOP_FINAL_SCRIPTS)
	cmp $(ABSTRACT)/txu_front.lef $(ECO2_ABSTRACT)/txu_front.lef \
	  || { echo "revision B's partition LEF differs from revision A's"; exit 1; }
	rm -rf $(TOP_REV_B)
	mkdir -p $(TOP_REV_B_RESULTS) $(TOP_REV_B)/final
	cp $(TOP)/5_route.odb $(TOP)/5_route.sdc $(TOP_REV_B_RESULTS)/
	$(TOP_REV_B_FLOW) do-finish do-gds
	lengths=$$(sed -n 's/^PASS flop_scan .*(lengths \([0-9 ]*\)).*/\1/p' $(ECO2_FRONT)/count.txt); \
	test -n "$$lengths" || { echo "$(ECO2_FRONT)/count.txt gives no chain lengths"; exit 1; }; \
	awk -v revision_b="$$lengths" 'BEGIN { split(revision_b, grown) } \
	    NR == FNR { front[$$1] = $$2; next } ($$1 in front) { $$2 += grown[$$1 + 1] - front[$$1] } { print }' \
	  $(call results,txu_front)/scan_chains.txt $(TOP)/scan_chains.txt > $(TOP_REV_B_RESULTS)/scan_chains.txt
	cmp $(TOP_FINAL)/final.def $(TOP_REV_B_RESULTS)/6_final.def \
	  || { echo "revision B's top DEF differs from revision A's"; exit 1; }
	cp $(TOP_REV_B_RESULTS)/6_final.def $(TOP_REV_B)/final/final.def
	cp $(TOP_REV_B_RESULTS)/6_final.gds $(TOP_REV_B)/final/final.gds

# ----------------------------------------------------------------------------
# Revision A with ECO 1 alone
# ----------------------------------------------------------------------------
# ECO 1 is signed off under the same targets on its own, as the partition
# after ECO 1 and as revision A's top with that partition, built as for
# revision B.
.PHONY: abstract-front-rev-a1 final-top-rev-a1

ECO1_ABSTRACT       := $(ECO1_FRONT)/abstract
ECO1_ABSTRACT_VIEWS := $(ECO1_ABSTRACT)/txu_front.lef \
  $(foreach corner,slow typ fast,$(ECO1_ABSTRACT)/txu_front_$(corner).lib)

abstract-front-rev-a1: $(ECO1_ABSTRACT_VIEWS)

$(ECO1_ABSTRACT_VIEWS) &: $(ECO1_FRONT)/final/final.def flow/abstract.tcl
	mkdir -p $(ECO1_ABSTRACT)
	grep -v '^set_driving_cell' $(call ECO_RESULTS,$(ECO1_FRONT))/6_final.sdc > $(ECO1_ABSTRACT)/views.sdc
	for corner in slow typ fast; do \
	  $(call ECO_FLOW,$(ECO1_FRONT)) run RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_DIR=$(ECO1_ABSTRACT); \
	done

TOP_REV_A1         := $(BUILD)/bayfield_txu_rev_a1
TOP_REV_A1_RESULTS := $(TOP_REV_A1)/place/results/asap7/bayfield_txu/base

TOP_REV_A1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/bayfield_txu/route.mk WORK_HOME=$(TOP_REV_A1)/place \
  OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' ABSTRACT=$(ECO1_ABSTRACT) ADDITIONAL_GDS=$(ECO1_FRONT)/final/final.gds

final-top-rev-a1: $(TOP_REV_A1)/final/final.def

$(TOP_REV_A1)/final/final.def $(TOP_REV_A1)/final/final.gds &: $(TOP_FINAL)/final.def \
    $(ECO1_FRONT)/final/final.gds $(ECO1_ABSTRACT_VIEWS) $(TOP_FINAL_SCRIPTS)
	cmp $(ABSTRACT)/txu_front.lef $(ECO1_ABSTRACT)/txu_front.lef \
	  || { echo "ECO 1's partition LEF differs from revision A's"; exit 1; }
	rm -rf $(TOP_REV_A1)
	mkdir -p $(TOP_REV_A1_RESULTS) $(TOP_REV_A1)/final
	cp $(TOP)/5_route.odb $(TOP)/5_route.sdc $(TOP)/scan_chains.txt $(TOP_REV_A1_RESULTS)/
	$(TOP_REV_A1_FLOW) do-finish do-gds
	cmp $(TOP_FINAL)/final.def $(TOP_REV_A1_RESULTS)/6_final.def \
	  || { echo "the top DEF with ECO 1 differs from revision A's"; exit 1; }
	cp $(TOP_REV_A1_RESULTS)/6_final.def $(TOP_REV_A1)/final/final.def
	cp $(TOP_REV_A1_RESULTS)/6_final.gds $(TOP_REV_A1)/final/final.gds

# ----------------------------------------------------------------------------
# Hit latency of revision B
# ----------------------------------------------------------------------------
.PHONY: hit-latency-rev-b

hit-latency-rev-b: rev-b
	HIT_LATENCY_DESIGN=designs/bayfield_txu_rev_b.json HIT_LATENCY_RTL=$(BUILD)/rev_b/rtl \
	  HIT_LATENCY_SYNTH_FRONT=$(ECO2_NETLIST) HIT_LATENCY_FINAL_FRONT=$(call ECO_RESULTS,$(ECO2_FRONT))/6_final.v \
	  HIT_LATENCY_FINAL_TOP=$(TOP_REV_B_RESULTS)/6_final.v \
	  $(MAKE) --no-print-directory hit-latency HIT_LATENCY_DIR=$(BUILD)/hit_latency_rev_b
