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
include flow/sram_delay.mk

export PROJECT BUILD FLOW_HOME NUM_CORES

.PHONY: all synth-front place-front route-front final-front abstract-front synth-top place-top images FORCE
.PHONY: equiv-front equiv-front-bad equiv-top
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

$(eval $(call stamp,$(BUILD)/outline/inputs.sha,$(OUTLINE_TOP) $(PARTITION_UTILIZATION),\
  $(FRONT_NETLIST) $(OUTLINE_TOP) flow/outline.py,$(FRONT_NETLIST) $(OUTLINE_TOP)))

$(OUTLINE): $(BUILD)/outline/inputs.sha $(FRONT_NETLIST)
	python3 flow/outline.py $(@D) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --front $(FRONT_NETLIST) $(if $(OUTLINE_TOP),--top $(OUTLINE_TOP)) \
	  $(if $(PARTITION_UTILIZATION),--partition-utilization $(PARTITION_UTILIZATION))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call flow,LEVEL[,SETTINGS]) runs the stock flow's make for one level, in
# its own folder, on the layout tool, with flow/LEVEL/SETTINGS.mk (config.mk
# unless named). Stages are chosen by the rules below, so only the flow's do-
# targets are called.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/$(or $(2),config).mk WORK_HOME=$(BUILD)/$(1)/place \
  OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD)/$(1)/place/results/asap7/$(1)/base
FLOORPLAN_SCRIPTS := flow/common.mk flow/setRC.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/keep_registers.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/spares.tcl

# Floorplan from the netlist, constraints, outline and floorplan scripts;
# placement from the floorplan and the stitch; checks from the placement.
# The settings of the later stages (cts.mk, route.mk) are stamped by those.
LATER_SETTINGS := %/cts.mk %/route.mk

define floorplan_rules
$(eval $(call stamp,$(BUILD)/$(1)/place/floorplan.sha,,\
  $(2) constraints/$(1).sdc $(OUTLINE) $(filter-out $(LATER_SETTINGS),$(wildcard flow/$(1)/*)) \
  $(FLOORPLAN_SCRIPTS) $(3)))

$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/place/floorplan.sha $(2) $(OUTLINE) $(3)
	mkdir -p $$(@D)
	cp $(2) $$(@D)/1_2_yosys.v
	cp constraints/$(1).sdc $$(@D)/1_2_yosys.sdc
	$$(call flow,$(1)) do-1_synth do-floorplan

$(eval $(call stamp,$(BUILD)/$(1)/place/place.sha,,$(call results,$(1))/2_floorplan.odb $(PLACE_SCRIPTS) $(4)))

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

# Clock tree from the placement, global route from the tree, detailed route
# and fill from the global route, and the final DEF and GDS from the routed
# design. cts.mk adds its settings to config.mk, and route.mk to cts.mk.
FRONT       := $(call results,txu_front)
FRONT_STAMP := $(BUILD)/txu_front/place
FRONT_FINAL := $(BUILD)/txu_front/final

CTS_SCRIPTS   := flow/txu_front/cts.mk flow/post_cts.tcl flow/slack.tcl tools/hooks/cts.tcl \
                 flow/scan_restitch.tcl flow/hold_cells.tcl
ROUTE_SCRIPTS := $(CTS_SCRIPTS) flow/txu_front/route.mk flow/pre_grt.tcl flow/post_grt.tcl flow/post_final.tcl

$(eval $(call stamp,$(FRONT_STAMP)/cts.sha,,$(FRONT)/3_place.odb constraints/txu_front.sdc $(CTS_SCRIPTS)))
$(eval $(call stamp,$(FRONT_STAMP)/grt.sha,,$(FRONT)/4_cts.odb $(ROUTE_SCRIPTS)))
$(eval $(call stamp,$(FRONT_STAMP)/route.sha,,$(FRONT)/5_1_grt.odb $(ROUTE_SCRIPTS)))
$(eval $(call stamp,$(FRONT_STAMP)/final.sha,,$(FRONT)/5_route.odb $(ROUTE_SCRIPTS)))

$(FRONT)/4_cts.odb: $(FRONT_STAMP)/cts.sha $(FRONT)/3_place.odb
	$(call flow,txu_front,cts) do-cts

$(FRONT)/5_1_grt.odb: $(FRONT_STAMP)/grt.sha $(FRONT)/4_cts.odb
	$(call flow,txu_front,route) do-5_1_grt

$(FRONT)/5_route.odb: $(FRONT_STAMP)/route.sha $(FRONT)/5_1_grt.odb
	$(call flow,txu_front,route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FRONT_FINAL)/final.def $(FRONT_FINAL)/final.gds &: $(FRONT_STAMP)/final.sha $(FRONT)/5_route.odb
	$(call flow,txu_front,route) do-finish do-gds
	mkdir -p $(FRONT_FINAL)
	cp $(FRONT)/6_final.def $(FRONT_FINAL)/final.def
	cp $(FRONT)/6_final.gds $(FRONT_FINAL)/final.gds

route-front: $(FRONT)/5_route.odb
final-front: $(FRONT_FINAL)/final.def $(FRONT_FINAL)/final.gds

# Abstract of the routed partition: one session a corner, from constraints
# without the port driver, which the view would otherwise count into every
# arc.
ABSTRACT := $(BUILD)/txu_front/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/txu_front.lef \
  $(foreach corner,slow typ fast,$(ABSTRACT)/txu_front_$(corner).lib)

abstract-front: $(ABSTRACT_VIEWS)

$(ABSTRACT_VIEWS) &: $(FRONT_FINAL)/final.def flow/abstract.tcl
	mkdir -p $(ABSTRACT)
	grep -v '^set_driving_cell' $(FRONT)/6_final.sdc > $(ABSTRACT)/views.sdc
	for corner in slow typ fast; do \
	  $(call flow,txu_front) run RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_DIR=$(ABSTRACT); \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top continues the partition's chains, so its stitch reads their lengths.
$(call results,txu_front)/scan_chains.txt: $(call results,txu_front)/3_place.odb
	@test -f $@ || { echo "$@ is missing: rerun the partition's placement"; exit 1; }

$(eval $(call floorplan_rules,bayfield_txu,$(TOP_NETLIST),$(ABSTRACT_VIEWS),$(call results,txu_front)/scan_chains.txt))

place-top: place-front $(BUILD)/bayfield_txu/check/check.txt

# Clock trees, repair, routing and the final DEF and GDS of the top, staged
# as for the partition. The partition's GDS is merged into the top's.
TOP       := $(call results,bayfield_txu)
TOP_STAMP := $(BUILD)/bayfield_txu/place
TOP_FINAL := $(BUILD)/bayfield_txu/final

# The final report's scripts are stamped by the final stage alone.
TOP_CTS_SCRIPTS   := flow/bayfield_txu/cts.mk flow/top_pre_cts.tcl flow/top_post_cts.tcl \
                     flow/top_clocks.tcl flow/slack.tcl tools/hooks/top_cts.tcl tools/hooks/top_tree.tcl \
                     flow/scan_restitch.tcl flow/hold_cells.tcl
TOP_ROUTE_SCRIPTS := $(TOP_CTS_SCRIPTS) flow/bayfield_txu/route.mk flow/pre_grt.tcl flow/top_post_grt.tcl \
                     flow/sram_delay.tcl flow/sram_delay.mk
TOP_FINAL_SCRIPTS := $(TOP_ROUTE_SCRIPTS) flow/top_post_final.tcl flow/top_bumps.tcl

$(eval $(call stamp,$(TOP_STAMP)/cts.sha,,$(TOP)/3_place.odb constraints/bayfield_txu.sdc $(TOP_CTS_SCRIPTS)))
$(eval $(call stamp,$(TOP_STAMP)/grt.sha,,$(TOP)/4_cts.odb $(TOP_ROUTE_SCRIPTS)))
$(eval $(call stamp,$(TOP_STAMP)/route.sha,,$(TOP)/5_1_grt.odb $(TOP_ROUTE_SCRIPTS)))
$(eval $(call stamp,$(TOP_STAMP)/final.sha,,$(TOP)/5_route.odb $(FRONT_FINAL)/final.gds $(TOP_FINAL_SCRIPTS),\
  $(TOP)/5_route.odb $(FRONT_FINAL)/final.gds))

$(TOP)/4_cts.odb: $(TOP_STAMP)/cts.sha $(TOP)/3_place.odb
	$(call flow,bayfield_txu,cts) do-cts

$(TOP)/5_1_grt.odb: $(TOP_STAMP)/grt.sha $(TOP)/4_cts.odb
	$(call flow,bayfield_txu,route) do-5_1_grt

# Between detailed routing and fill, each SRAM gate whose macro is clocked
# early against release 1.1 gets a delay buffer on the extracted wires.
$(TOP)/5_route.odb: $(TOP_STAMP)/route.sha $(TOP)/5_1_grt.odb
	$(call flow,bayfield_txu,route) do-5_2_route
	mkdir -p $(BUILD)/bayfield_txu/sram_delay
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/sram_delay.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=5_2_sram_delay TAP_DB=$(TOP)/5_2_route.odb TAP_SDC=$(TOP)/5_1_grt.sdc \
	  TAP_OUT=$(BUILD)/bayfield_txu/sram_delay TAP_WRITE=$(TOP)/5_2_route.odb $(SRAM_DELAY_SETTINGS) \
	  > $(BUILD)/bayfield_txu/sram_delay/sram_delay.log
	grep 'within 10 ps' $(BUILD)/bayfield_txu/sram_delay/sram_delay.log
	$(call flow,bayfield_txu,route) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds &: $(TOP_STAMP)/final.sha $(TOP)/5_route.odb $(FRONT_FINAL)/final.gds
	$(call flow,bayfield_txu,route) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP)/6_final.def $(TOP_FINAL)/final.def
	cp $(TOP)/6_final.gds $(TOP_FINAL)/final.gds

.PHONY: route-top final-top

route-top: $(TOP)/5_route.odb
final-top: $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
.PHONY: hold-buffers clock-report

# Hold buffers of both routed levels by the endpoint each chain serves, read
# from the final databases where they lie.
HOLD_DIR ?= $(BUILD)/hold_buffers

hold-buffers:
	$(call flow,txu_front,route) run RUN_SCRIPT=$(PROJECT)/flow/hold_buffers.tcl \
	  RUN_LOG_NAME_STEM=hold_buffers HOLD_DB=$(FRONT)/6_final.odb HOLD_OUT=$(HOLD_DIR)/txu_front > /dev/null
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/hold_buffers.tcl \
	  RUN_LOG_NAME_STEM=hold_buffers HOLD_DB=$(TOP)/6_final.odb HOLD_OUT=$(HOLD_DIR)/bayfield_txu \
	  HOLD_PARTITION=u_front > /dev/null
	cat $(HOLD_DIR)/txu_front/hold_buffers.txt $(HOLD_DIR)/bayfield_txu/hold_buffers.txt

# Clock insertion and skew of both routed levels at each corner, one corner
# loaded at a time
CLOCK_DIR ?= $(BUILD)/clock_report
CLOCK_TOP ?= $(TOP)
CLOCK_CORNERS ?= slow fast

clock-report:
	for corner in $(CLOCK_CORNERS); do \
	  $(call flow,txu_front,route) run RUN_SCRIPT=$(PROJECT)/flow/clock_report.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CLOCK_DB=$(FRONT)/6_final.odb CLOCK_SDC=$(FRONT)/6_final.sdc \
	    CLOCK_SPEF=$(FRONT)/6_final.spef CLOCK_OUT=$(CLOCK_DIR)/txu_front > /dev/null || exit 1; \
	  $(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/clock_report.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CLOCK_DB=$(CLOCK_TOP)/6_final.odb CLOCK_SDC=$(CLOCK_TOP)/6_final.sdc \
	    CLOCK_SPEF=$(CLOCK_TOP)/6_final.spef CLOCK_OUT=$(CLOCK_DIR)/bayfield_txu > /dev/null || exit 1; \
	done
	grep -h -B2 'latency$$\|skew$$' $(CLOCK_DIR)/*/clock_*.rpt

# Trial, not in the release flow: the SRAM gate taps of the routed top
# moved on extracted wires towards each macro's release 1.1 arrival at SS
# (make clock-report on that release's layout), in a copy of the database
TAP_DIR ?= $(BUILD)/tap_eco
.PHONY: tap-eco-trial
tap-eco-trial:
	mkdir -p $(TAP_DIR)
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/tap_eco.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=tap_eco TAP_DB=$(TOP)/6_final.odb TAP_SDC=$(TOP)/6_final.sdc TAP_OUT=$(TAP_DIR) \
	  TAP_ITER=5 TAP_TOL=6 TAP_RADIUS=60 TAP_TARGETS='$(SRAM_DELAY_TARGETS)' > $(TAP_DIR)/tap_eco.log
	grep 'within 10 ps' $(TAP_DIR)/tap_eco.log

# Trial, not in the release flow: a delay buffer in front of each early
# SRAM gate's clock pin of the routed top, towards the same arrivals, in a
# copy of the database; the arrivals and slack at FF before and after
DELAY_DIR   ?= $(BUILD)/delay_eco
.PHONY: delay-eco-trial
delay-eco-trial:
	mkdir -p $(DELAY_DIR)/start
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/delay_eco_fast.tcl CORNERS=fast \
	  RUN_LOG_NAME_STEM=delay_eco_fast_start TAP_DB=$(TOP)/6_final.odb TAP_SDC=$(TOP)/6_final.sdc \
	  TAP_SPEF=$(TOP)/6_final.spef TAP_OUT=$(DELAY_DIR)/start > $(DELAY_DIR)/start/delay_eco_fast.log
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/sram_delay.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=delay_eco TAP_DB=$(TOP)/6_final.odb TAP_SDC=$(TOP)/6_final.sdc TAP_OUT=$(DELAY_DIR) \
	  TAP_WRITE=$(DELAY_DIR)/delay.odb $(SRAM_DELAY_SETTINGS) > $(DELAY_DIR)/delay_eco.log
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/delay_eco_fast.tcl CORNERS=fast \
	  RUN_LOG_NAME_STEM=delay_eco_fast TAP_DB=$(DELAY_DIR)/delay.odb TAP_SDC=$(TOP)/6_final.sdc \
	  TAP_SPEF=$(DELAY_DIR)/tap.spef TAP_OUT=$(DELAY_DIR) > $(DELAY_DIR)/delay_eco_fast.log
	grep 'within 10 ps\|worst' $(DELAY_DIR)/start/delay_eco_fast.log $(DELAY_DIR)/delay_eco.log $(DELAY_DIR)/delay_eco_fast.log

# The top's sign-off power by group: SRAM clock pins, other pins, leakage
# and fixed figures, the clock network, registers, logic and the partition,
# with each SRAM's access rate
POWER_RUN ?= $(BUILD)/signoff/bayfield_txu

power-groups:
	python3 scripts/power_groups.py $(POWER_RUN) --csv $(POWER_RUN)/power_groups.csv > $(POWER_RUN)/power_groups.rst
	head -40 $(POWER_RUN)/power_groups.rst

# Worst setup and hold of the SRAM gates' enables in both modes, at both
# corners, on the top's final layout
GATE_TIMING_DIR ?= $(BUILD)/gate_timing
GATE_TIMING_TOP ?= $(TOP)

gate-timing:
	mkdir -p $(GATE_TIMING_DIR)
	$(call flow,bayfield_txu,route) run RUN_SCRIPT=$(PROJECT)/flow/gate_timing.tcl \
	  RUN_LOG_NAME_STEM=gate_timing GATE_DB=$(GATE_TIMING_TOP)/6_final.odb GATE_SPEF=$(GATE_TIMING_TOP)/6_final.spef \
	  GATE_MODES='func=$(PROJECT)/constraints/bayfield_txu.func.sdc shift=$(PROJECT)/constraints/bayfield_txu.shift.sdc' \
	  GATE_OUT=$(GATE_TIMING_DIR)/gate_timing.txt > /dev/null
	cat $(GATE_TIMING_DIR)/gate_timing.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The partition's placed netlist, with its scan chains stitched, against the
# partition RTL. The RTL ties scan_out low, so scan_out is taken off both
# sides, and scan_en is held low. FRONT_EQUIV_NETLIST and FRONT_EQUIV_DIR can
# point the same check at another netlist (tests/equiv_bad.sh).
FRONT_PLACED        := $(BUILD)/txu_front/check/txu_front.v
FRONT_EQUIV_NETLIST ?= $(FRONT_PLACED)
FRONT_EQUIV_DIR     ?= $(BUILD)/txu_front/equiv
FRONT_EQUIV_LIBS    := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _RVT_,$(lib)),,$(lib)))

$(FRONT_PLACED): $(BUILD)/txu_front/check/check.txt
	@test -f $@ || { echo "$@ is missing: rerun the placement check"; exit 1; }

equiv-front: $(FRONT_EQUIV_NETLIST)
	$(call equivalence,txu_front,$(FRONT_EQUIV_DIR))

equiv-front-bad: $(FRONT_PLACED)
	tests/equiv_bad.sh $(FRONT_PLACED) $(BUILD)/equiv/bad

equiv-front: EQUIV_RTL          = $(FRONT_RTL)
equiv-front: EQUIV_NETLIST      = $(FRONT_EQUIV_NETLIST)
equiv-front: EQUIV_STAGES       = $(BUILD)/txu_front/synth/stages
equiv-front: EQUIV_LIBS         = $(FRONT_EQUIV_LIBS)
equiv-front: EQUIV_BLACKBOX     =
equiv-front: EQUIV_CLOCKS       = clk
equiv-front: EQUIV_RESETS       = rst_n=0
equiv-front: EQUIV_RESET_CYCLES = 2
equiv-front: EQUIV_CONSTANTS    = scan_en=0
equiv-front: EQUIV_REMOVE_PORTS = scan_out

# The top's synthesized netlist against the top RTL, with the partition as a
# black box. Scan is not stitched at this stage, so no port is taken off.
# The tag, miss and fill units still leave nets undriven, so an x of the
# reference may take any value (EQUIV_GOLDEN_X = dont_care) until they are
# complete.
equiv-top: $(TOP_NETLIST)
	$(call equivalence,bayfield_txu,$(BUILD)/bayfield_txu/equiv)

equiv-top: EQUIV_RTL          = $(TOP_RTL)
equiv-top: EQUIV_NETLIST      = $(TOP_NETLIST)
equiv-top: EQUIV_STAGES       = $(BUILD)/bayfield_txu/synth/stages
equiv-top: EQUIV_LIBS         = $(FRONT_EQUIV_LIBS) $(MACRO_LIBS)
equiv-top: EQUIV_BLACKBOX     = txu_front
equiv-top: EQUIV_CLOCKS       = clk axi_clk
equiv-top: EQUIV_RESETS       = rst_n=0 axi_rst_n=0
equiv-top: EQUIV_RESET_CYCLES = 2
equiv-top: EQUIV_CONSTANTS    = scan_en=0
equiv-top: EQUIV_REMOVE_PORTS =
equiv-top: EQUIV_GOLDEN_X     = dont_care

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
IMAGE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

images: doc/images/txu_front.png doc/images/bayfield_txu.png doc/images/bayfield_txu_units.png \
  doc/images/txu_front_units.png doc/images/txu_front_congestion.png doc/images/bayfield_txu_congestion.png

doc/images/txu_front.png: $(BUILD)/txu_front/check/check.txt flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' \
	  IMAGE_DEF=$(BUILD)/txu_front/check/txu_front.def IMAGE=$(PROJECT)/$@ \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/txu_front/check/image.log 2>&1

# Placement of both levels, cells coloured by unit and wires hidden
doc/images/bayfield_txu_units.png: $(BUILD)/bayfield_txu/check/check.txt $(BUILD)/txu_front/check/check.txt scripts/unit_map.py
	mkdir -p $(@D)
	python3 scripts/unit_map.py $@ --def $(BUILD)/bayfield_txu/check/bayfield_txu.def \
	  --inner u_front=$(BUILD)/txu_front/check/txu_front.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(ABSTRACT)/txu_front.lef > $(BUILD)/bayfield_txu/check/units.txt

# Placement of the partition alone, cells coloured by unit
doc/images/txu_front_units.png: $(BUILD)/txu_front/check/check.txt scripts/unit_map.py
	mkdir -p $(@D)
	python3 scripts/unit_map.py $@ --def $(BUILD)/txu_front/check/txu_front.def --zoom 4 \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) > $(BUILD)/txu_front/check/units.txt

# Edges over capacity at the end of global routing, over the final placement
doc/images/txu_front_congestion.png: $(FRONT_FINAL)/final.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $@ --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --report $(BUILD)/txu_front/place/reports/asap7/txu_front/base/congestion_post_recover_power.rpt

doc/images/bayfield_txu_congestion.png: $(TOP_FINAL)/final.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $@ --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) $(ABSTRACT)/txu_front.lef \
	  --report $(BUILD)/bayfield_txu/place/reports/asap7/bayfield_txu/base/congestion_post_recover_power.rpt

doc/images/bayfield_txu.png: $(TOP_FINAL)/final.def flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS) $(ABSTRACT)/txu_front.lef' \
	  IMAGE_DEF=$(TOP_FINAL)/final.def IMAGE=$(PROJECT)/$@ \
	  openroad -no_splash -exit flow/image.tcl > $(TOP_FINAL)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci model

# The checks run at every landing.
ci:
	bash tests/ci.sh

# Murphi models of the miss, fill and replay protocol, outside CI.
model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Scan flush and reset simulation
# ----------------------------------------------------------------------------
.PHONY: scan-front scan-top scan-bad reset-x reset-x-netlist reset-x-bad

SIM_MODELS  := $(wildcard rtl/models/*.sv)
CELL_MODELS := --liberty $(SLOW_LIBS) --cells scripts/scan_cells.v --models $(SIM_MODELS)

# The chains are flushed on the placed netlists in mode shift. The netlists
# are not made here, so a missing one fails the check and never starts the
# layout. The top's partition instance is filled by the partition's own
# netlist.
SCAN_DIR           := $(BUILD)/scan
SCAN_FRONT_NETLIST ?= $(BUILD)/txu_front/check/txu_front.v
SCAN_TOP_NETLIST   ?= $(BUILD)/bayfield_txu/check/bayfield_txu.v
SCAN_FRONT_DIR     ?= $(SCAN_DIR)/txu_front
SCAN_TOP_DIR       ?= $(SCAN_DIR)/bayfield_txu

# $(call scan_flush,NETLIST,DIR[,PARTITION NETLIST])
define scan_flush
python3 scripts/scan_flush.py prepare --netlist $(1) $(if $(3),--block $(3)) $(CELL_MODELS) --out $(2)
$(call simulate,$(2)/files.f,scan_tb,$(2)/sim.log)
python3 scripts/scan_flush.py check --out $(2)
endef

scan-front:
	$(call scan_flush,$(SCAN_FRONT_NETLIST),$(SCAN_FRONT_DIR))

scan-top:
	$(call scan_flush,$(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR),$(SCAN_FRONT_NETLIST))

scan-bad:
	tests/scan_bad.sh $(SCAN_FRONT_NETLIST) $(SCAN_DIR)/bad

# The top starts from all X with idle inputs, and both resets are held low
# for 16 core cycles. The units' own assertions are dropped, because they
# belong to the functional testbench and would end the run on a value that
# is still unknown before the check has seen it.
RESET_X_DIR   ?= $(BUILD)/reset_x
RESET_X_RTL   ?= $(TOP_RTL)
RESET_X_BENCH := tests/reset_x_tb.sv
RESET_X_PASS  := reset_x: every control output known

reset-x:
	mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(abspath $(RESET_X_RTL) $(SIM_MODELS) scripts/scan_cells.v $(RESET_X_BENCH)) \
	  > $(RESET_X_DIR)/rtl/files.f
	$(call simulate,$(RESET_X_DIR)/rtl/files.f,reset_x_tb,$(RESET_X_DIR)/rtl/sim.log,$(SIMULATION_NO_ASSERT))
	grep '^$(RESET_X_PASS)' $(RESET_X_DIR)/rtl/sim.log

reset-x-netlist:
	python3 scripts/scan_flush.py models --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_FRONT_NETLIST) \
	  $(CELL_MODELS) --bench $(RESET_X_BENCH) --out $(RESET_X_DIR)/netlist
	$(call simulate,$(RESET_X_DIR)/netlist/files.f,reset_x_tb,$(RESET_X_DIR)/netlist/sim.log,$(SIMULATION_NO_ASSERT))
	grep '^$(RESET_X_PASS)' $(RESET_X_DIR)/netlist/sim.log

reset-x-bad:
	tests/reset_x_bad.sh $(RESET_X_DIR)/bad

# Each reset is dropped between clock edges. The AXI reset falls while the
# slave is idle or holds a response, and the core reset with quads, misses
# and AXI accesses in flight, held low for the minimum time. The bench runs
# in two modes, sim as written and late with every unit's reset falling only
# at the third edge of clk with rst_n low (RESET_ASYNC_LATE), the latest that
# the constraints allow. reset-async runs both. The bad target patches copies
# of the RTL, or delays the units' reset past the minimum low time, and must
# see each fault caught.
.PHONY: reset-async reset-async-sim reset-async-late reset-async-bad

RESET_ASYNC_DIR       ?= $(BUILD)/reset_async
RESET_ASYNC_RTL       ?= $(TOP_RTL)
RESET_ASYNC_BENCH     := tests/reset_async_tb.sv
RESET_ASYNC_LATE      ?= +late_reset
RESET_ASYNC_ARGS_sim  :=
RESET_ASYNC_ARGS_late  = $(RESET_ASYNC_LATE)

reset-async: reset-async-sim reset-async-late

reset-async-sim reset-async-late: reset-async-%:
	mkdir -p $(RESET_ASYNC_DIR)/rtl
	printf '%s\n' $(abspath $(RESET_ASYNC_RTL) $(SIM_MODELS) scripts/scan_cells.v $(RESET_ASYNC_BENCH)) \
	  > $(RESET_ASYNC_DIR)/rtl/$*.f
	$(call simulate,$(RESET_ASYNC_DIR)/rtl/$*.f,reset_async_tb,$(RESET_ASYNC_DIR)/rtl/$*.log,$(RESET_ASYNC_ARGS_$*))
	grep '^reset_async: PASS' $(RESET_ASYNC_DIR)/rtl/$*.log

reset-async-bad:
	tests/reset_async_bad.sh $(RESET_ASYNC_DIR)/bad

# A descriptor commit against quads in flight (interface specification,
# section 3.1): two copies of the partition, one drained before the size
# write and one written while quads are in the level-of-detail pipeline,
# must give every quad the same level-of-detail output. The bad target
# drops the pipeline stages from the unit's busy flag in a copy of the RTL
# and must see quads that were accepted earlier take the new descriptor.
.PHONY: commit-order commit-order-bad

COMMIT_ORDER_DIR   ?= $(BUILD)/commit_order
COMMIT_ORDER_RTL   ?= $(FRONT_RTL)
COMMIT_ORDER_BENCH := tests/commit_order_tb.sv

commit-order:
	mkdir -p $(COMMIT_ORDER_DIR)/rtl
	printf '%s\n' $(abspath $(COMMIT_ORDER_RTL) scripts/scan_cells.v $(COMMIT_ORDER_BENCH)) \
	  > $(COMMIT_ORDER_DIR)/rtl/files.f
	$(call simulate,$(COMMIT_ORDER_DIR)/rtl/files.f,commit_order_tb,$(COMMIT_ORDER_DIR)/rtl/sim.log)
	grep '^commit_order: ' $(COMMIT_ORDER_DIR)/rtl/sim.log
	grep -q '^commit_order: PASS' $(COMMIT_ORDER_DIR)/rtl/sim.log

commit-order-bad:
	tests/commit_order_bad.sh $(COMMIT_ORDER_DIR)/bad

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
.PHONY: gate-assert gate-assert-bad

# The testbench's directed run in the four-state simulator, with the macro
# wrappers' gate assertion armed. The bad target forces one data gate and
# one tag gate shut in copies of the RTL and must see the assertion fail.
GATE_ASSERT_DIR   ?= $(BUILD)/gate_assert
GATE_ASSERT_RTL   ?= $(TOP_RTL)
GATE_ASSERT_TEST  ?= +test=directed
GATE_ASSERT_BENCH := tb/txu_tb_ref.sv tb/txu_tb_l1.sv tb/txu_tb_axi.sv tb/txu_tb.sv

gate-assert:
	mkdir -p $(GATE_ASSERT_DIR)
	printf '%s\n' +incdir+$(PROJECT)/tb $(abspath $(GATE_ASSERT_RTL) $(SIM_MODELS) scripts/scan_cells.v $(GATE_ASSERT_BENCH)) \
	  > $(GATE_ASSERT_DIR)/files.f
	$(call simulate,$(GATE_ASSERT_DIR)/files.f,txu_tb,$(GATE_ASSERT_DIR)/sim.log,$(GATE_ASSERT_TEST))
	grep '^BENCH PASS' $(GATE_ASSERT_DIR)/sim.log

gate-assert-bad:
	tests/gate_assert_bad.sh $(GATE_ASSERT_DIR)/bad

# Directed cases of the SRAM gates' two hazards: a lookup to the next set
# after an idle cycle, and a replay after a fill that evicted another line.
GATING_DIR      ?= $(BUILD)/gating
GATING_DESIGN   ?= design.json
GATING_PLUSARGS ?=

.PHONY: gating gating-bad sram-gates sram-gates-bad

GATING_SIMULATOR = $(SIMULATOR_EXE) sim --seed $(SIMULATION_SEED) $(SIMULATION_OPTIONS)

gating:
	GATING_SIMULATOR='$(GATING_SIMULATOR)' GATING_DESIGN='$(GATING_DESIGN)' GATING_PLUSARGS='$(GATING_PLUSARGS)' \
	  tests/gating.sh $(GATING_DIR)

gating-bad:
	GATING_SIMULATOR='$(GATING_SIMULATOR)' tests/gating_bad.sh $(GATING_DIR)/bad

# Each SRAM clock pin on its own gate in the top's final layout, and the
# same check on a copy with one gate bypassed
SRAM_GATES_DEF ?= $(TOP_FINAL)/final.def

sram-gates:
	python3 scripts/check_sram_gates.py $(SRAM_GATES_DEF)

sram-gates-bad:
	tests/sram_gates_bad.sh $(SRAM_GATES_DEF) $(BUILD)/sram_gates_bad

# ----------------------------------------------------------------------------
# Hit latency
# ----------------------------------------------------------------------------
.PHONY: hit-latency hit-latency-bad

# The testbench with the hit latency checker bound to the top, on the RTL,
# the synthesized netlists and the final netlists of both levels. The
# netlists are read where they lie and never made here.
HIT_LATENCY_DIR    ?= $(BUILD)/hit_latency
HIT_LATENCY_LEVELS ?= rtl synth final

hit-latency:
	HIT_LATENCY_LIBERTY='$(SLOW_LIBS)' BUILD=$(BUILD) \
	  HIT_LATENCY_GATE_SIMULATOR='$(SIMULATOR_EXE) sim --seed $(SIMULATION_SEED) $(SIMULATION_OPTIONS)' \
	  tests/hit_latency.sh $(HIT_LATENCY_DIR) $(HIT_LATENCY_LEVELS)

hit-latency-bad:
	tests/hit_latency_bad.sh $(HIT_LATENCY_DIR)/bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
.PHONY: flat-timing flat-timing-bad select-loop

# Both routed levels are timed in one session for each mode and corner, with
# the partition's netlist and parasitics read under u_front, and compared
# with each level's own sign-off. FLAT_SOURCE selects the inputs: signoff
# (the sign-off runs' exports), flow (the layout flow's results) or estimate
# (the top's latest database with placement wires, until the top is routed).
# Each input can also be named alone, and % stands for the corner.
FLAT_DIR          ?= $(BUILD)/flat_timing
FLAT_SOURCE       ?= signoff
FLAT_TOP_RUN      ?= $(BUILD)/signoff/bayfield_txu
FLAT_FRONT_RUN    ?= $(BUILD)/signoff/txu_front
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= SS TT FF
FLAT_PERIOD_SCALE ?= 1
FLAT_PATHS        ?= 10
FLAT_SDC_DIR      ?= constraints
FLAT_ESTIMATE     := $(BUILD)/flat_timing/estimate
FLAT_TOP_DB       ?= $(lastword $(wildcard $(TOP)/4_cts.odb $(TOP)/5_1_grt.odb $(TOP)/5_route.odb))

ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST   ?= $(TOP)/6_final.v
FLAT_TOP_SPEF      ?= $(TOP)/6_final.spef
FLAT_FRONT_NETLIST ?= $(FRONT)/6_final.v
FLAT_FRONT_SPEF    ?= $(FRONT)/6_final.spef
else ifeq ($(FLAT_SOURCE),estimate)
FLAT_TOP_NETLIST   ?= $(FLAT_ESTIMATE)/bayfield_txu.v
FLAT_TOP_SPEF      ?= $(FLAT_ESTIMATE)/bayfield_txu.spef
FLAT_INPUTS        := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
else
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF      ?= $(FLAT_TOP_RUN)/parasitics/%.spef
endif
FLAT_FRONT_NETLIST ?= $(FLAT_FRONT_RUN)/layout/final.v
FLAT_FRONT_SPEF    ?= $(FLAT_FRONT_RUN)/parasitics/%.spef

# Sign-off drops the when condition of the clock gates' CLK to GCLK arcs.
# With it, OpenSTA passes no edge through a gate whose ENA or SE is held and
# leaves the gate's registers untimed. The run-time copies of the sequential
# views drop it the same way.
FLAT_LIBERTY  := $(BUILD)/flat_timing/liberty
FLAT_SEQ_LIBS := $(foreach corner,$(FLAT_CORNERS),$(foreach vt,LVT SLVT RVT,\
                   $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
FLAT_LIBS     := $(foreach vt,LVT SLVT RVT, \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_%_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_%_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_%_nldm_211120.lib.gz \
                   $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_%_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_%_nldm_211120.lib.gz) $(MACRO_LIBS)

$(FLAT_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $< > $@

# The top's database is read where it lies and never rebuilt from here.
$(FLAT_ESTIMATE)/bayfield_txu.v $(FLAT_ESTIMATE)/bayfield_txu.spef &: FORCE
	@test -n "$(FLAT_TOP_DB)" || { echo "flat timing: the top has no database after the tree yet"; exit 1; }
	mkdir -p $(FLAT_ESTIMATE)
	FLAT_TOP=bayfield_txu FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_ESTIMATE_DIR=$(FLAT_ESTIMATE) \
	  FLAT_LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(ABSTRACT)/txu_front_slow.lib' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(FLAT_ESTIMATOR) scripts/flat_timing_estimate.tcl > $(FLAT_ESTIMATE)/estimate.log 2>&1 \
	  || { tail -5 $(FLAT_ESTIMATE)/estimate.log; exit 1; }

flat-timing: $(FLAT_SEQ_LIBS) $(FLAT_INPUTS)
	python3 scripts/flat_timing.py --timer '$(FLAT_TIMER)' --script scripts/flat_timing.tcl \
	  --out $(FLAT_DIR) --period-scale $(FLAT_PERIOD_SCALE) --paths $(FLAT_PATHS) \
	  --top bayfield_txu --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --block-instance u_front --block-netlist $(FLAT_FRONT_NETLIST) --block-spef $(FLAT_FRONT_SPEF) \
	  $(foreach mode,$(FLAT_MODES),--mode $(mode)=$(FLAT_SDC_DIR)/bayfield_txu.$(mode).sdc) \
	  --corners $(FLAT_CORNERS) --libs $(FLAT_LIBS) \
	  --top-signoff $(FLAT_TOP_RUN)/report.json --block-signoff $(FLAT_FRONT_RUN)/report.json

# The assertion of each reset through its clears, on one level alone: the
# partition's sign-off run by default. Every mode and corner must find a
# path for each port, or the check fails. For the top, RESET_TIMING_LIBS
# adds the partition's timing view of the corner, which carries no path
# through the partition's reset flip-flop's clear.
RESET_TIMING_RUN     ?= $(BUILD)/signoff/txu_front
RESET_TIMING_TOP     ?= txu_front
RESET_TIMING_PORTS   ?= rst_n
RESET_TIMING_DIR     ?= $(BUILD)/reset_timing
RESET_TIMING_MODES   ?= func shift
RESET_TIMING_CORNERS ?= SS FF
RESET_TIMING_SDC_DIR ?= constraints
RESET_TIMING_LIBS    ?= $(FLAT_LIBS)
RESET_ROLES          := SS=slow TT=typical FF=fast

.PHONY: reset-timing
reset-timing: $(FLAT_SEQ_LIBS)
	rm -rf $(RESET_TIMING_DIR)
	@set -e; for mode in $(RESET_TIMING_MODES); do for corner in $(RESET_TIMING_CORNERS); do \
	  dir=$(RESET_TIMING_DIR)/$$mode/$$corner; mkdir -p $$dir; \
	  role=$$(echo '$(RESET_ROLES)' | tr ' ' '\n' | sed -n "s/^$$corner=//p"); \
	  RESET_LIBS="$$(echo '$(RESET_TIMING_LIBS)' | sed "s/%/$$corner/g")" RESET_NETLIST=$(RESET_TIMING_RUN)/layout/final.v \
	    RESET_TOP=$(RESET_TIMING_TOP) RESET_SPEF=$(RESET_TIMING_RUN)/parasitics/$$corner.spef \
	    RESET_SDC=$(RESET_TIMING_SDC_DIR)/$(RESET_TIMING_TOP).$$mode.sdc RESET_PORTS='$(RESET_TIMING_PORTS)' \
	    RESET_ROLE=$$role RESET_DIR=$$dir $(FLAT_TIMER) scripts/reset_timing.tcl > $$dir/session.log 2>&1 || true; \
	  sed -n "s/^reset_timing: /$$mode $$corner: /p" $$dir/session.log | tee -a $(RESET_TIMING_DIR)/summary.txt; \
	done; done
	@if grep -q ' no path$$\|: error:' $(RESET_TIMING_DIR)/summary.txt \
	   || [ $$(grep -c 'session complete' $(RESET_TIMING_DIR)/summary.txt) -ne \
	        $$(( $(words $(RESET_TIMING_MODES)) * $(words $(RESET_TIMING_CORNERS)) )) ]; then \
	  echo "reset timing: FAIL"; exit 1; fi
	@if grep -q ' -[0-9.]* ps to' $(RESET_TIMING_DIR)/summary.txt; then echo "reset timing: FAIL, negative slack"; exit 1; fi
	@echo "reset timing: PASS"

# The same check on a copy of the partition's constraints without the
# timer's clear arcs must fail with no path in every mode and corner.
.PHONY: reset-timing-bad
reset-timing-bad:
	rm -rf $(RESET_TIMING_DIR)_bad
	mkdir -p $(RESET_TIMING_DIR)_bad/constraints
	cp constraints/txu_front.sdc constraints/txu_front.func.sdc constraints/txu_front.shift.sdc \
	  $(RESET_TIMING_DIR)_bad/constraints/
	sed -i '/sta_preset_clear_arcs_enabled/d' $(RESET_TIMING_DIR)_bad/constraints/*.sdc
	! $(MAKE) --no-print-directory reset-timing RESET_TIMING_DIR=$(RESET_TIMING_DIR)_bad/run \
	  RESET_TIMING_SDC_DIR=$(RESET_TIMING_DIR)_bad/constraints > $(RESET_TIMING_DIR)_bad/run.log 2>&1
	test $$(grep -c 'rst_n .* no path' $(RESET_TIMING_DIR)_bad/run/summary.txt) -eq \
	  $$(( 2 * $(words $(RESET_TIMING_MODES)) * $(words $(RESET_TIMING_CORNERS)) ))
	@echo "reset timing bad: the constraints without clear arcs were rejected, no path in every session"

# The select loop alone, from the partition's sign-off at SS
LOOP_RUN   ?= $(BUILD)/signoff/txu_front
LOOP_CELLS := u_sched.head_* u_sched.select_* u_sched.pending_q* u_sched.occupied_q*

select-loop: $(FLAT_SEQ_LIBS)
	mkdir -p $(BUILD)/select_loop
	LOOP_LIBS='$(subst %,SS,$(FLAT_LIBS))' LOOP_NETLIST=$(LOOP_RUN)/layout/final.v \
	  LOOP_SPEF=$(LOOP_RUN)/parasitics/SS.spef LOOP_SDC=constraints/txu_front.func.sdc \
	  LOOP_CELLS='$(LOOP_CELLS)' $(FLAT_TIMER) scripts/select_loop.tcl > $(BUILD)/select_loop/SS.log 2>&1 \
	  || { tail -5 $(BUILD)/select_loop/SS.log; exit 1; }
	grep '^select loop:' $(BUILD)/select_loop/SS.log

flat-timing-bad:
	tests/flat_timing_bad.sh $(BUILD)/flat_timing/bad $(FLAT_FRONT_NETLIST) '$(FLAT_FRONT_SPEF)'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: signoff

# Both revisions to GDS, the sign-off command on each level, and the own
# checks on the final netlists. It runs outside CI. RELEASE=1 gives the
# sign-off command its release bars.
signoff:
	bash tests/signoff.sh $(if $(RELEASE),--release)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: views views-check views-bad

# The top's views of one revision, from its routed database, its final GDS
# and DEF, and the exports of its last whole sign-off run. Revision A is
# read from the flow's own folders; a later revision from folders named
# after it (bayfield_txu_rev_b and so on), with its ECO database named by
# VIEWS_ODB.
REVISION      ?= a
VIEWS_DIR     ?= $(BUILD)/views/rev_$(REVISION)
VIEWS_WORK    ?= $(BUILD)/views/work_$(REVISION)
VIEWS_SUFFIX  := $(if $(filter a,$(REVISION)),,_rev_$(REVISION))
VIEWS_TOP     := $(BUILD)/bayfield_txu$(VIEWS_SUFFIX)
VIEWS_FRONT   := $(BUILD)/txu_front$(VIEWS_SUFFIX)
VIEWS_RESULTS := $(VIEWS_TOP)/place/results/asap7/bayfield_txu/base
VIEWS_ODB     ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF_IN ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_SDC_IN  ?= $(VIEWS_RESULTS)/6_final.sdc
VIEWS_GDS_IN  ?= $(VIEWS_TOP)/final/final.gds
VIEWS_DEF_IN  ?= $(VIEWS_TOP)/final/final.def
VIEWS_SIGNOFF ?= $(BUILD)/signoff/bayfield_txu$(VIEWS_SUFFIX)
VIEWS_FRONT_NETLIST ?= $(VIEWS_FRONT)/place/results/asap7/txu_front/base/6_final.v
VIEWS_FRONT_LEF     ?= $(VIEWS_FRONT)/abstract/txu_front.lef
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

VIEWS_LIBS   := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/bayfield_txu_%.lib)
VIEWS_SPEFS  := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/bayfield_txu_%.spef)
VIEWS_SDCS   := $(VIEWS_MODES:%=$(VIEWS_DIR)/bayfield_txu_%.sdc)
VIEWS_LAYOUT := $(VIEWS_DIR)/bayfield_txu.lef $(VIEWS_DIR)/bayfield_txu.v \
                $(VIEWS_DIR)/bayfield_txu.physical.v $(VIEWS_LIBS)
VIEWS_FILES  := $(VIEWS_DIR)/bayfield_txu.gds $(VIEWS_DIR)/bayfield_txu.def $(VIEWS_LAYOUT) \
                $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_DIR)/bayfield_txu_pins.csv \
                $(VIEWS_DIR)/bayfield_txu_scan.txt

views_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/bayfield_txu/config.mk WORK_HOME=$(VIEWS_WORK) \
  OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

views: $(VIEWS_DIR)/MANIFEST.txt views-check

# The layout and sign-off results are read where they lie and never made
# here, so the views follow the content of their inputs alone.
VIEWS_INPUTS := $(VIEWS_ODB) $(VIEWS_SPEF_IN) $(VIEWS_SDC_IN) $(VIEWS_GDS_IN) $(VIEWS_DEF_IN) \
                $(VIEWS_CORNERS:%=$(VIEWS_SIGNOFF)/parasitics/%.spef) $(VIEWS_FRONT_NETLIST) \
                $(VIEWS_RESULTS)/scan_chains.txt $(VIEWS_FRONT_LEF) \
                $(foreach corner,slow typ fast,$(VIEWS_FRONT)/abstract/txu_front_$(corner).lib)
VIEWS_STAMP  := $(VIEWS_WORK)/inputs.sha

$(eval $(call stamp,$(VIEWS_STAMP),$(REVISION),$(VIEWS_INPUTS),FORCE))

$(VIEWS_DIR)/bayfield_txu.gds: $(VIEWS_STAMP)
	mkdir -p $(@D)
	cp $(VIEWS_GDS_IN) $@

$(VIEWS_DIR)/bayfield_txu.def: $(VIEWS_STAMP)
	mkdir -p $(@D)
	cp $(VIEWS_DEF_IN) $@

# One layout session a corner, from the flow's constraints without the port
# driver, which the timing view would otherwise count into every arc. The
# first session also writes the abstract and both netlists.
$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) flow/views/block.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(VIEWS_LAYOUT)
	grep -v '^set_driving_cell' $(VIEWS_SDC_IN) > $(VIEWS_WORK)/views.sdc
	for pair in slow:SS typ:TT fast:FF; do \
	  $(views_flow) run RUN_SCRIPT=$(PROJECT)/flow/views/block.tcl \
	    RUN_LOG_NAME_STEM=views_$${pair#*:} CORNERS=$${pair%:*} VIEWS_LABEL=$${pair#*:} \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_WORK)/views.sdc VIEWS_SPEF=$(VIEWS_SPEF_IN) \
	    VIEWS_OUT=$(VIEWS_DIR) > /dev/null; \
	done
	for file in $(VIEWS_LAYOUT); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done

# Parasitics as extracted by the sign-off run, one file a corner
$(VIEWS_DIR)/bayfield_txu_%.spef: $(VIEWS_STAMP)
	mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# The constraints of each mode as sign-off reads them, at SS, with the
# budgets' reference pins fixed and the clocks propagated.
VIEWS_SS_LIBS := $(subst %,SS,$(FLAT_LIBS)) $(VIEWS_FRONT)/abstract/txu_front_slow.lib

$(VIEWS_DIR)/bayfield_txu_%.sdc: constraints/bayfield_txu.%.sdc constraints/bayfield_txu.sdc \
    $(VIEWS_DIR)/bayfield_txu.v $(VIEWS_DIR)/bayfield_txu_SS.spef flow/views/constraints.tcl $(FLAT_SEQ_LIBS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_LIBS='$(VIEWS_SS_LIBS)' VIEWS_NETLIST=$(VIEWS_DIR)/bayfield_txu.v VIEWS_TOP=bayfield_txu \
	  VIEWS_SPEF=$(VIEWS_DIR)/bayfield_txu_SS.spef VIEWS_MODE_SDC=$(PROJECT)/$< VIEWS_SDC=$@.new \
	  sta -no_splash -threads $(NUM_CORES) -exit flow/views/constraints.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/bayfield_txu_pins.csv: $(VIEWS_DIR)/bayfield_txu.def $(VIEWS_SDCS) scripts/pin_list.py doc/specification.rst
	python3 scripts/pin_list.py $< --specification doc/specification.rst \
	  --func $(VIEWS_DIR)/bayfield_txu_func.sdc --shift $(VIEWS_DIR)/bayfield_txu_shift.sdc --out $@

# The chains run through the partition, so its netlist is read under u_front.
$(VIEWS_DIR)/bayfield_txu_scan.txt: $(VIEWS_DIR)/bayfield_txu.v $(VIEWS_STAMP) scripts/scan_order.py
	python3 scripts/scan_order.py --netlist $(VIEWS_DIR)/bayfield_txu.v --block $(VIEWS_FRONT_NETLIST) \
	  --lengths $(VIEWS_RESULTS)/scan_chains.txt --out $@

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && { printf '%-28s  %12s  %s\n' file bytes sha256; \
	  for file in $(notdir $(VIEWS_FILES)); do \
	    printf '%-28s  %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $(@F)

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------
# Every view is read in a fresh session of the tool that uses it. The pin
# counts come from the DEF's own PINS line.
VIEWS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(MACRO_LEFS) $(VIEWS_FRONT_LEF)

# The sign-off extraction of revision A leaves 60 drivers without
# parasitics. They are not itemised yet, so the read-back fails above that
# count only.
VIEWS_UNANNOTATED ?= 60

# $(call views_environment,CORNER,ROLE) gives the read-back its inputs.
views_environment = VIEWS_TOP=bayfield_txu VIEWS_BLOCK=txu_front VIEWS_UNANNOTATED=$(VIEWS_UNANNOTATED) \
  VIEWS_DIE="$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(VIEWS_DIR)/bayfield_txu.def)" \
  VIEWS_PINS=$$(awk '/^PINS/ { print $$2; exit }' $(VIEWS_DIR)/bayfield_txu.def) \
  VIEWS_SIGNAL_PINS=$$(awk '/^PINS/ { inside = 1; next } /^END PINS/ { exit } \
    inside && /^ *- / && !/SPECIAL/ { count++ } END { print count }' $(VIEWS_DIR)/bayfield_txu.def) \
  VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_NETLIST=$(VIEWS_DIR)/bayfield_txu.v \
  VIEWS_LIBS='$(subst %,$(1),$(FLAT_LIBS)) $(VIEWS_FRONT)/abstract/txu_front_$(2).lib'

views_readback = $(call views_environment,$(2),$(3)) scripts/views_readback.sh $(1)

views-check: $(VIEWS_DIR)/MANIFEST.txt $(FLAT_SEQ_LIBS)
	@failed=0; \
	$(call views_readback,gds,SS,slow) $(VIEWS_DIR)/bayfield_txu.gds || failed=1; \
	$(call views_readback,lef,SS,slow) $(VIEWS_DIR)/bayfield_txu.lef || failed=1; \
	$(call views_readback,def,SS,slow) $(VIEWS_DIR)/bayfield_txu.def || failed=1; \
	$(call views_readback,physical,SS,slow) $(VIEWS_DIR)/bayfield_txu.physical.v || failed=1; \
	$(call views_readback,netlist,SS,slow) $(VIEWS_DIR)/bayfield_txu.v || failed=1; \
	$(foreach pair,SS:slow TT:typ FF:fast,\
	  $(call views_readback,liberty,SS,slow) $(VIEWS_DIR)/bayfield_txu_$(word 1,$(subst :, ,$(pair))).lib || failed=1; \
	  $(call views_readback,spef,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))) \
	    $(VIEWS_DIR)/bayfield_txu_$(word 1,$(subst :, ,$(pair))).spef || failed=1;) \
	$(foreach mode,$(VIEWS_MODES),$(call views_readback,sdc,SS,slow) $(VIEWS_DIR)/bayfield_txu_$(mode).sdc || failed=1;) \
	test $$failed -eq 0

# Damaged copies of the views, which must all fail their read-back. The
# views are not made here: without them the test cannot run and fails.
VIEWS_BAD_CASES ?=

views-bad: $(FLAT_SEQ_LIBS)
	$(call views_environment,SS,slow) tests/views_bad.sh $(VIEWS_DIR) $(BUILD)/views/bad_$(REVISION) $(VIEWS_BAD_CASES)
