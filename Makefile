# ============================================================================
# Makefile : synthesis and layout of Bayfield-TXU
# ============================================================================

PROJECT   := $(CURDIR)
BUILD     := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

export PROJECT BUILD FLOW_HOME NUM_CORES

.PHONY: all synth-front place-front abstract-front synth-top place-top images FORCE
all: place-top images

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
FRONT_UNITS := txu_front txu_regfile txu_lod txu_addrgen txu_merge txu_sched txu_clock_gate
FRONT_RTL   ?= $(FRONT_UNITS:%=rtl/%.sv)
TOP_RTL     ?= $(wildcard rtl/*.sv)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

SLOW_LIBS := $(foreach vt,LVT SLVT RVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_128x64.lef

# RVT is read for the port driver of the constraints only. DFFHQx4 has no
# scan twin, and the platform bars the thin cells, scan flops and gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call stamp,FILE,SETTINGS,INPUTS[,PREREQUISITES]) rewrites FILE only when
# the settings or the content of the inputs change, so that a stage is redone
# on content and not on dates. The inputs are made first unless other
# prerequisites are named.
define stamp
$(1): $(if $(4),$(4),$(3)) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(2)'; cat $(3) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
FRONT_NETLIST := $(BUILD)/txu_front/synth/txu_front.v
TOP_NETLIST   := $(BUILD)/bayfield_txu/synth/bayfield_txu.v

SYNTH_COMMON := $(SLOW_LIBS) $(MACRO_LIBS) $(PROJECT)/tools/synth.tcl $(PROJECT)/tools/tools.mk

$(eval $(call stamp,$(BUILD)/txu_front/synth/inputs.sha,$(FRONT_RTL) $(DONT_USE),\
  $(FRONT_RTL) constraints/txu_front.sdc $(SYNTH_COMMON)))
$(eval $(call stamp,$(BUILD)/bayfield_txu/synth/inputs.sha,$(TOP_RTL) $(DONT_USE),\
  $(TOP_RTL) constraints/bayfield_txu.sdc $(SYNTH_COMMON)))

synth-front: $(FRONT_NETLIST)
synth-top:   $(TOP_NETLIST)

$(FRONT_NETLIST): $(BUILD)/txu_front/synth/inputs.sha
	$(call synthesize,txu_front,$(@D))

$(TOP_NETLIST): $(BUILD)/bayfield_txu/synth/inputs.sha
	$(call synthesize,bayfield_txu,$(@D))

$(FRONT_NETLIST): export SYNTH_RTL      = $(FRONT_RTL)
$(FRONT_NETLIST): export SYNTH_SDC      = $(PROJECT)/constraints/txu_front.sdc
$(FRONT_NETLIST): export SYNTH_BLACKBOX =
$(TOP_NETLIST):   export SYNTH_RTL      = $(TOP_RTL)
$(TOP_NETLIST):   export SYNTH_SDC      = $(PROJECT)/constraints/bayfield_txu.sdc
$(TOP_NETLIST):   export SYNTH_BLACKBOX = txu_front
$(FRONT_NETLIST) $(TOP_NETLIST): export SYNTH_LIBS     = $(SLOW_LIBS) $(MACRO_LIBS)
$(FRONT_NETLIST) $(TOP_NETLIST): export SYNTH_LEFS     = $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS)
$(FRONT_NETLIST) $(TOP_NETLIST): export SYNTH_DONT_USE = $(DONT_USE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Both levels take their outlines from the synthesized areas. The top's
# netlist is made first where the goal needs the top; for the partition
# alone, its planned area stands in until the top has been synthesized.
OUTLINE     := $(BUILD)/outline/outline.mk
TOP_GOALS   := all place-top synth-top images doc/images/bayfield_txu.png
OUTLINE_TOP := $(if $(filter $(TOP_GOALS),$(or $(MAKECMDGOALS),all)),$(TOP_NETLIST),$(wildcard $(TOP_NETLIST)))

$(eval $(call stamp,$(BUILD)/outline/inputs.sha,$(OUTLINE_TOP),\
  $(FRONT_NETLIST) $(OUTLINE_TOP) flow/outline.py,$(FRONT_NETLIST) $(OUTLINE_TOP)))

$(OUTLINE): $(BUILD)/outline/inputs.sha $(FRONT_NETLIST)
	python3 flow/outline.py $(@D) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --front $(FRONT_NETLIST) $(if $(OUTLINE_TOP),--top $(OUTLINE_TOP))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call flow,LEVEL) runs the stock flow's make for one level, in its own
# folder, on the layout tool. Stages are chosen by the rules below, so only
# the flow's do- targets are called.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/place \
  OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD)/$(1)/place/results/asap7/$(1)/base
FLOORPLAN_SCRIPTS := flow/common.mk flow/setRC.tcl flow/floorplan.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl

# Floorplan from the netlist, constraints, outline and floorplan scripts;
# placement from the floorplan and the stitch; checks from the placement.
define floorplan_rules
$(eval $(call stamp,$(BUILD)/$(1)/place/floorplan.sha,,\
  $(2) constraints/$(1).sdc $(OUTLINE) $(wildcard flow/$(1)/*) $(FLOORPLAN_SCRIPTS) $(3)))

$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/place/floorplan.sha $(2) $(OUTLINE) $(3)
	mkdir -p $$(@D)
	cp $(2) $$(@D)/1_2_yosys.v
	cp constraints/$(1).sdc $$(@D)/1_2_yosys.sdc
	$$(call flow,$(1)) do-1_synth do-floorplan

$(eval $(call stamp,$(BUILD)/$(1)/place/place.sha,,$(call results,$(1))/2_floorplan.odb $(PLACE_SCRIPTS)))

$(call results,$(1))/3_place.odb: $(BUILD)/$(1)/place/place.sha $(call results,$(1))/2_floorplan.odb
	$$(call flow,$(1)) do-place

$(BUILD)/$(1)/check/check.txt: $(call results,$(1))/3_place.odb flow/check.tcl constraints/$(1).func.sdc
	$$(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/check.tcl CHECK_DIR=$$(@D) \
	  CHECK_SDC=$(PROJECT)/constraints/$(1).func.sdc
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
$(eval $(call floorplan_rules,txu_front,$(FRONT_NETLIST),))

place-front: $(BUILD)/txu_front/check/check.txt

# Abstract: one session a corner, from constraints without the port driver,
# which the view would otherwise count into every arc.
ABSTRACT := $(BUILD)/txu_front/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/txu_front.lef \
  $(foreach corner,slow typ fast,$(ABSTRACT)/txu_front_$(corner).lib)

abstract-front: $(ABSTRACT_VIEWS)

$(ABSTRACT_VIEWS) &: $(call results,txu_front)/3_place.odb flow/abstract.tcl
	mkdir -p $(ABSTRACT)
	grep -v '^set_driving_cell' $(call results,txu_front)/3_place.sdc > $(ABSTRACT)/views.sdc
	for corner in slow typ fast; do \
	  $(call flow,txu_front) run RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_DIR=$(ABSTRACT); \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
$(eval $(call floorplan_rules,bayfield_txu,$(TOP_NETLIST),$(ABSTRACT_VIEWS)))

place-top: place-front $(BUILD)/bayfield_txu/check/check.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
IMAGE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

images: doc/images/txu_front.png doc/images/bayfield_txu.png

doc/images/txu_front.png: $(BUILD)/txu_front/check/check.txt flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' \
	  IMAGE_DEF=$(BUILD)/txu_front/check/txu_front.def IMAGE=$(PROJECT)/$@ \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/txu_front/check/image.log 2>&1

doc/images/bayfield_txu.png: $(BUILD)/bayfield_txu/check/check.txt flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS) $(ABSTRACT)/txu_front.lef' \
	  IMAGE_DEF=$(BUILD)/bayfield_txu/check/bayfield_txu.def IMAGE=$(PROJECT)/$@ \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/bayfield_txu/check/image.log 2>&1
