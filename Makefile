# =============================================================================
# Makefile : synthesis, layout and hand-off views of the renderer
# =============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

BUILD        := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The constraints source the sign-off command's SDC helper from here.
SDC_HELPER_DIR ?= /opt/signoff

# Every recorded run used four threads. The count is part of every digest,
# because the placer's result depends on it.
THREADS      ?= 4

# The run that a build belongs to, as the generated tables name it
RUN          ?= a local build

# The checks and the hand-off read each level from its release folder. Both
# levels are laid out from rtl/ by the stages below. The functional ECO stage
# of release 1.1 (mk/eco.mk) works in folders of its own and is not part of a
# release run.
ECO_DIR               := $(BUILD)/render_top/eco
ECO_REPAIR_DIR        := $(ECO_DIR)/repair
ECO_SYNTH             := $(BUILD)/synth/render_top_eco
LEVEL_DIR_render_tile := $(BUILD)/render_tile
LEVEL_DIR_render_top  := $(BUILD)/render_top

.PHONY: all tile top FORCE
all: tile

# =============================================================================
# Cell libraries
# =============================================================================

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS    := R L SL
lib_files   = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SLOW  := $(call lib_files,SS)
LIBS_FAST  := $(call lib_files,FF)
LIBS_TYPICAL := $(call lib_files,TT)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Cells that synthesis may not use: the platform's narrow cells, flops without
# a scan twin, latches, and clock gates other than the instantiated ICGx1.
# The kit's fast RVT view of XOR2 and XNOR2 groups its arcs unlike the slow
# one, so the timer drops their A to Y arcs at the fast corner.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASR* \
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
              XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# Layout repairs may size the scan flops, but add no other flop or gate.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*

# =============================================================================
# Levels
# =============================================================================

# Register enables become clock gates at synthesis, at both levels: one gate
# for each enable of four bits or more, up to 128 bits, with the layout's tree
# behind it. Left to itself, synthesis split each enable into gates of five
# or six bits (133 gates in the tile), each with a tree of its own.
CLOCK_GATE          := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 4
CLOCK_GATE_MAX_BITS := 128

# Tile RTL; the package comes first.
render_tile_RTL := rtl/render_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/render_tile.sv
render_tile_SDC := constraints/render_tile.sdc

# Files whose content decides a stage's result, besides the previous
# database: the stage's script and common.tcl, the level's settings and
# margins, the constraints, and the level scripts that the stage sources.
stage_scripts_floorplan   = $(wildcard $(addprefix flow/$(1)/,floorplan.tcl pins.tcl pdn.tcl))
stage_scripts_scan_stitch = $(wildcard flow/$(1)/scan_stitch.tcl) $($(1)_SCAN_INPUTS)
stage_scripts_cts         = $(wildcard flow/$(1)/clock.tcl)
flow_inputs  = flow/lib/common.tcl flow/lib/$(2).tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/margins.tcl) \
               $(call stage_scripts_$(2),$(1)) $($(1)_SDC) tools/tools.mk
flow_settings = $(TOOL_VERSIONS) threads=$(THREADS) platform=$(PLATFORM_DIR) dont_use=$(LAYOUT_DONT_USE) $($(1)_SETTINGS)

# =============================================================================
# Digests
# =============================================================================

# A stage is redone when the digest of its inputs and settings changes, not
# when a file is only newer. The digest file is rewritten only on a change.
# $(1) files, $(2) settings
define digest
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# =============================================================================
# Synthesis
# =============================================================================

# $(1) level
define synth_rules
$(BUILD)/synth/$(1)/$(1).sum: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk FORCE
	$$(call digest,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_LIBS_SLOW) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(DONT_USE) $(LIBS_SLOW) threads=$(THREADS) gate=$(CLOCK_GATE)/$(CLOCK_GATE_MIN_BITS)/$(CLOCK_GATE_MAX_BITS))

$(BUILD)/synth/$(1)/$(1).v: $(BUILD)/synth/$(1)/$(1).sum
	rm -rf $(BUILD)/synth/$(1)/stages $(BUILD)/synth/$(1)/hints
	@echo "$(1): synthesis"
	@SYNTH_TOP=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_OUT=$(BUILD)/synth/$(1) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(LIBS_SLOW) $$($(1)_LIBS_SLOW)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
	$$(synth_cmd) > $(BUILD)/synth/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/synth/$(1)/synth.log; exit 1; }

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/synth/$(1)/$(1).v
endef

# =============================================================================
# Layout stages
# =============================================================================

# Each stage is one run of flow/lib/STAGE.tcl on the previous stage's database.
STAGES := floorplan scan_swap global_place scan_stitch spares repair cts global_route fill detail_route final

stage_prev_floorplan    = $(BUILD)/synth/$(1)/$(1).v
stage_prev_scan_swap    = $(BUILD)/$(1)/floorplan.odb
stage_prev_global_place = $(BUILD)/$(1)/scan_swap.odb
stage_prev_scan_stitch  = $(BUILD)/$(1)/global_place.odb
stage_prev_spares       = $(BUILD)/$(1)/scan_stitch.odb
stage_prev_repair       = $(BUILD)/$(1)/spares.odb
stage_prev_cts          = $(BUILD)/$(1)/repair.odb
stage_prev_global_route = $(BUILD)/$(1)/cts.odb
stage_prev_fill         = $(BUILD)/$(1)/global_route.odb
stage_prev_detail_route = $(BUILD)/$(1)/fill.odb
stage_prev_final        = $(BUILD)/$(1)/$(if $($(1)_TIMING_ECO),timing_eco,detail_route).odb
stage_prev_timing_eco   = $(BUILD)/$(1)/detail_route.odb

# Environment of every layout run of level $(1)
flow_env = FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_SDC=$($(1)_SDC) FLOW_NETLIST=$(BUILD)/synth/$(1)/$(1).v \
	FLOW_TECH_LEF="$(TECH_LEF)" FLOW_LEFS="$(CELL_LEFS) $($(1)_LEFS)" \
	FLOW_LIBS_SLOW="$(LIBS_SLOW) $($(1)_LIBS_SLOW)" FLOW_LIBS_FAST="$(LIBS_FAST) $($(1)_LIBS_FAST)" \
	FLOW_LIBS_TYPICAL="$(LIBS_TYPICAL) $($(1)_LIBS_TYPICAL)" \
	FLOW_DONT_USE="$(LAYOUT_DONT_USE)" FLOW_TILE_CHAINS=$(BUILD)/render_tile/chain_lengths.txt

# $(1) level, $(2) stage
define stage_rules
$(BUILD)/$(1)/$(2).sum: $$(call stage_prev_$(2),$(1)) $$(call flow_inputs,$(1),$(2)) FORCE
	$$(call digest,$$(call stage_prev_$(2),$(1)) $$(call flow_inputs,$(1),$(2)),$$(call flow_settings,$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@$$(call flow_env,$(1)) FLOW_STAGE=$(2) FLOW_INPUT=$$(call stage_prev_$(2),$(1)) \
	$$(call pnr_cmd,flow/lib/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

# =============================================================================
# Checks, GDS, picture and views
# =============================================================================

# The picture is drawn by KLayout's Python module.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
render_tile_PICTURE       := tile
render_tile_PICTURE_WIDTH := 240
render_top_PICTURE        := top
render_top_PICTURE_WIDTH  := 640

# $(1) level
define finish_rules
# Placed-design checks for CI: constraints that match nothing, unconstrained
# endpoints, illegal placement or macros, and unconnected supplies.
$(BUILD)/$(1)/checks.rpt: $(BUILD)/$(1)/repair.odb flow/lib/checks.tcl $$($(1)_SDC)
	@$$(call flow_env,$(1)) FLOW_STAGE=checks FLOW_INPUT=$(BUILD)/$(1)/repair.odb \
	$$(call pnr_cmd,flow/lib/checks.tcl,$(BUILD)/$(1)/logs/checks.log) > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/logs/checks.log; exit 1; }

.PHONY: check-$(1) place-$(1) route-$(1) gds-$(1) picture-$(1) views-$(1)
check-$(1): $(BUILD)/$(1)/checks.rpt
place-$(1): $(BUILD)/$(1)/repair.odb
route-$(1): $(BUILD)/$(1)/detail_route.odb

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/lib/gds_merge.py
	$$(call klayout_cmd,flow/lib/gds_merge.py,$(BUILD)/$(1)/logs/gds.log,\
	  -rd def=$(BUILD)/$(1)/final.def -rd out=$$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $$($(1)_LEFS)" -rd gds="$(CELL_GDS) $$($(1)_GDS)" -rd empty="$$($(1)_NO_GDS)") \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
gds-$(1): $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/final.odb scripts/picture.py
	$(PICTURE_PYTHON) scripts/picture.py $(BUILD)/$(1)/final.def $$@ --level $($(1)_PICTURE) \
	  --width $($(1)_PICTURE_WIDTH) $$(addprefix --memory ,$$($(1)_NO_GDS)) \
	  $$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $$($(1)_LEFS)) > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
picture-$(1): $(BUILD)/$(1)/$(1).png

# Hand-off views: LEF, Liberty per corner (one corner a session), GDS,
# netlist, SPEF and SDC
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb
	@test -f $$@

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.odb flow/lib/views.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@$$(call flow_env,$(1)) FLOW_STAGE=views FLOW_INPUT=$(BUILD)/$(1)/final.odb FLOW_VIEW=lef \
	$$(call pnr_cmd,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_lef.log) > /dev/null \
	|| { tail -20 $(BUILD)/$(1)/logs/views_lef.log; exit 1; }
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/lib/views.tcl $$($(1)_SDC)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@$$(call flow_env,$(1)) FLOW_STAGE=views FLOW_INPUT=$(BUILD)/$(1)/final.odb FLOW_VIEW=$$* \
	$$(call pnr_cmd,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log) > /dev/null \
	|| { tail -20 $(BUILD)/$(1)/logs/views_$$*.log; exit 1; }
$(BUILD)/$(1)/views/$(1).%: $(BUILD)/$(1)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).sdc: $$($(1)_SDC)
	@mkdir -p $$(@D)
	cp $$< $$@

views-$(1): $(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typical.lib _fast.lib .gds .v .spef .sdc)

# One repair round on the routed level, timed with the sign-off command's
# extracted parasitics, for a level that has one (flow/LEVEL/eco_repair.tcl)
$(BUILD)/$(1)/eco_repair.odb: $(BUILD)/$(1)/final.odb flow/$(1)/eco_repair.tcl flow/lib/common.tcl flow/$(1)/setup.tcl \
    $$(wildcard flow/$(1)/margins.tcl) $$($(1)_SDC)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): repair round"
	@$$(call flow_env,$(1)) FLOW_STAGE=eco_repair FLOW_INPUT=$(BUILD)/$(1)/final.odb \
	FLOW_PARASITICS=$(BUILD)/signoff/$(1)/parasitics \
	$$(call pnr_cmd,flow/$(1)/eco_repair.tcl,$(BUILD)/$(1)/logs/eco_repair.log) > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/logs/eco_repair.log; exit 1; }

.PHONY: eco-repair-$(1)
eco-repair-$(1): $(BUILD)/$(1)/eco_repair.odb

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $(BUILD)/$(1) $(BUILD)/synth/$(1)
endef

$(eval $(call synth_rules,render_tile))
$(foreach stage,$(STAGES),$(eval $(call stage_rules,render_tile,$(stage))))
$(eval $(call finish_rules,render_tile))

# The top's sources, macro views and rules
include flow/render_top/levels.mk

# =============================================================================
# Targets
# =============================================================================

# CI runs check-render_tile, the tile through global placement and repair.
include mk/checks.mk

# The project's own checks of scan, stages, targets, flat timing and power
include mk/routed_checks.mk
include mk/hierarchy_checks.mk

# Register enables checked against release 1.1
include mk/gating.mk

# Power by class and unit, and the flow against sign-off
include mk/power.mk

# The ECO stage: a functional change order on a routed top
include mk/eco.mk

# Hand-off views, view checks and the latency table
include mk/handoff.mk

# Document checks
include mk/docs.mk

# Decap cell figures from the kit's netlists
include mk/spares.mk

tile: views-render_tile picture-render_tile

FORCE:
