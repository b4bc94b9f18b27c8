# =============================================================================
# levels.mk : render_top sources, macro views and rules
# =============================================================================

# =============================================================================
# Sources
# =============================================================================

# The package comes first. The tiles enter as hardened macros, so the tile's
# RTL is not synthesized here.
render_top_RTL := rtl/render_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv \
                  rtl/pattern_memory.sv rtl/curve_store.sv \
                  $(sort $(wildcard rtl/top_*.sv)) rtl/render_top.sv
render_top_SDC := constraints/render_top.sdc

# =============================================================================
# SRAMs
# =============================================================================

# The kit's memories have a typical view only, which serves both corners. The
# platform holds no GDS for them.
SRAM_MASTERS   := fakeram_256x64 fakeram7_256x32
SRAM_LEFS      := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_LIBS      := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
render_top_NO_GDS := $(SRAM_MASTERS)

# =============================================================================
# Tile views
# =============================================================================

# The tile's hand-off views once it has them. Until then (or with
# TILE_VIEWS=standin) the top takes views written from the tile's placed
# database, which make reads but does not rebuild.
TILE_VIEWS_DIR    := $(BUILD)/render_tile/views
TILE_STANDIN_DIR  := $(BUILD)/render_top/tile_standin
TILE_STANDIN_DB   ?= $(BUILD)/render_tile/repair.odb
TILE_VIEWS        ?= $(if $(wildcard $(TILE_VIEWS_DIR)/render_tile.lef),handoff,standin)

ifeq ($(TILE_VIEWS),handoff)
TILE_DIR          := $(TILE_VIEWS_DIR)
render_top_GDS    := $(TILE_VIEWS_DIR)/render_tile.gds
else
TILE_DIR          := $(TILE_STANDIN_DIR)
render_top_GDS    :=
endif

TILE_LEF          := $(TILE_DIR)/render_tile.lef
TILE_LIB_SLOW     := $(TILE_DIR)/render_tile_slow.lib
TILE_LIB_FAST     := $(TILE_DIR)/render_tile_fast.lib
TILE_LIB_TYPICAL  := $(TILE_DIR)/render_tile_typical.lib

render_top_LEFS      := $(SRAM_LEFS) $(TILE_LEF)
render_top_LIBS_SLOW := $(SRAM_LIBS) $(TILE_LIB_SLOW)
render_top_LIBS_FAST := $(SRAM_LIBS) $(TILE_LIB_FAST)
render_top_LIBS_TYPICAL := $(SRAM_LIBS) $(TILE_LIB_TYPICAL)

# Inputs that the layout reads besides its scripts: the macro views and the
# pin-order file. Their digest joins every stage's settings.
render_top_VIEWS     := $(render_top_LEFS) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(SRAM_LIBS)
render_top_SETTINGS   = tile_views=$(TILE_VIEWS) \
                        views=$(shell cat $(render_top_VIEWS) flow/render_top/pin_order.csv 2>/dev/null | sha256sum | cut -c1-16)

$(TILE_STANDIN_DIR)/standin.sum: FORCE
	$(call digest,$(TILE_STANDIN_DB) flow/render_top/tile_standin.tcl $(render_tile_SDC) flow/render_tile/setup.tcl,$(TOOL_VERSIONS) platform=$(PLATFORM_DIR))

# $(1) view: lef, slow or fast; $(2) file
define tile_standin_rule
$(2): $(TILE_STANDIN_DIR)/standin.sum flow/render_top/tile_standin.tcl
	@echo "render_top: tile stand-in view $(1)"
	@FLOW_BLOCK=render_tile FLOW_STAGE=standin FLOW_BUILD=$(TILE_STANDIN_DIR) FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_TECH_LEF="$(TECH_LEF)" FLOW_LEFS="$(CELL_LEFS)" FLOW_LIBS_SLOW="$(LIBS_SLOW)" FLOW_LIBS_FAST="$(LIBS_FAST)" \
	FLOW_DONT_USE="$(LAYOUT_DONT_USE)" FLOW_SDC=$(render_tile_SDC) FLOW_INPUT=$(TILE_STANDIN_DB) \
	FLOW_VIEW=$(1) FLOW_OUTPUT=$(2) \
	$$(call pnr_cmd,flow/render_top/tile_standin.tcl,$(TILE_STANDIN_DIR)/standin_$(1).log) > /dev/null \
	|| { tail -20 $(TILE_STANDIN_DIR)/standin_$(1).log; exit 1; }
endef

$(eval $(call tile_standin_rule,lef,$(TILE_STANDIN_DIR)/render_tile.lef))
$(eval $(call tile_standin_rule,slow,$(TILE_STANDIN_DIR)/render_tile_slow.lib))
$(eval $(call tile_standin_rule,fast,$(TILE_STANDIN_DIR)/render_tile_fast.lib))

.PHONY: tile-standin
tile-standin: $(TILE_STANDIN_DIR)/render_tile.lef $(TILE_STANDIN_DIR)/render_tile_slow.lib $(TILE_STANDIN_DIR)/render_tile_fast.lib

# =============================================================================
# Synthesis and layout
# =============================================================================

# Lengths of the tile's chains, traced in the routed tile's netlist, which
# the top's chain report states
render_top_SCAN_INPUTS := $(BUILD)/render_tile/chain_lengths.txt

$(BUILD)/render_tile/chain_lengths.txt: $(BUILD)/render_tile/final.v scripts/scan_sim.py
	$(PYTHON) scripts/scan_sim.py lengths --netlist $< --out $@

# The top has a timing ECO stage before its final stage (below).
render_top_TIMING_ECO := 1

$(eval $(call synth_rules,render_top))
$(foreach stage,$(STAGES),$(eval $(call stage_rules,render_top,$(stage))))

# Threshold swaps on the routed top, between detailed routing and the final
# stage: one session finds them on the extracted wires, a second makes them
# on the routed database.
TIMING_ECO_INPUTS = $(BUILD)/render_top/detail_route.odb $(call flow_inputs,render_top,timing_eco) flow/lib/timing_eco_apply.tcl

$(BUILD)/render_top/timing_eco.sum: $(TIMING_ECO_INPUTS) FORCE
	$(call digest,$(TIMING_ECO_INPUTS),$(call flow_settings,render_top))

$(BUILD)/render_top/timing_eco.odb: $(BUILD)/render_top/timing_eco.sum
	@mkdir -p $(BUILD)/render_top/logs $(BUILD)/render_top/reports
	@echo "render_top: timing_eco"
	@for script in timing_eco timing_eco_apply; do \
	  $(call flow_env,render_top) FLOW_STAGE=timing_eco FLOW_INPUT=$(BUILD)/render_top/detail_route.odb \
	  $(call pnr_cmd,flow/lib/$$script.tcl,$(BUILD)/render_top/logs/$$script.log) > /dev/null \
	  || { tail -30 $(BUILD)/render_top/logs/$$script.log; exit 1; }; \
	done

.PHONY: timing_eco-render_top
timing_eco-render_top: $(BUILD)/render_top/timing_eco.odb
$(eval $(call finish_rules,render_top))

# Synthesis reads the tile's slow view, and the floorplan every view.
$(BUILD)/synth/render_top/render_top.sum: $(TILE_LIB_SLOW)
$(BUILD)/render_top/floorplan.sum: $(render_top_VIEWS)

# =============================================================================
# Floorplan and scan check
# =============================================================================

# Holds the routed top to its floorplan, pins, layers and scan chains.
$(BUILD)/render_top/floorplan_check.rpt: $(LEVEL_DIR_render_top)/final.odb scripts/check_floorplan.py \
    scripts/check_tile_floorplan.py flow/lib/common.tcl flow/render_top/setup.tcl flow/render_top/pin_order.csv
	python3 scripts/check_floorplan.py $(LEVEL_DIR_render_top)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(render_top_LEFS)) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv -f $@.tmp $@
	@tail -1 $@

.PHONY: check-floorplan-render_top
check-floorplan-render_top: $(BUILD)/render_top/floorplan_check.rpt

top: views-render_top picture-render_top

# The committed bad floorplan must fail the same check, the spares group
# included, because it holds no island, and the regions group, because a
# ring node register and an output port register stand outside their
# regions. In the bad scan case chains 1 (a gate on the chain) and 2 (an
# open flop output) must fail, while chains 0 and 3 must still trace through
# a clock inverter and port buffers.
SCAN_BAD_RPT := $(BUILD)/render_top/floorplan_scan_bad.rpt

.PHONY: check-floorplan-render_top-bad
check-floorplan-render_top-bad:
	@mkdir -p $(BUILD)/render_top
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/top_bad.def \
	    --lef tests/cases/floorplan_bad/render_tile_size.lef $(addprefix --lef ,$(CELL_LEFS)) --no-scan \
	    > $(BUILD)/render_top/floorplan_bad.rpt 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q '^FAIL spares: no spare island' $(BUILD)/render_top/floorplan_bad.rpt \
	  || { cat $(BUILD)/render_top/floorplan_bad.rpt; echo "check_floorplan: a top without spare islands passed"; exit 1; }
	@grep -q '^FAIL regions: ring node register u_ring_node.count\[0\]' $(BUILD)/render_top/floorplan_bad.rpt \
	  && grep -q '^FAIL regions: output port register u_output_registers.out_data\[0\]' $(BUILD)/render_top/floorplan_bad.rpt \
	  || { cat $(BUILD)/render_top/floorplan_bad.rpt; echo "check_floorplan: registers outside their placement regions passed"; exit 1; }
	@grep -c '^FAIL' $(BUILD)/render_top/floorplan_bad.rpt | sed 's/$$/ faults found in the bad floorplan, as expected/'
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/scan_bad.def \
	    --setup tests/cases/floorplan_bad/scan_setup.tcl $(addprefix --lef ,$(CELL_LEFS)) \
	    --lef tests/cases/floorplan_bad/render_tile_size.lef > $(SCAN_BAD_RPT) 2>&1; then \
	  echo "check_floorplan passed broken scan chains"; exit 1; \
	fi
	@grep -q '^FAIL scan: chain 1 ' $(SCAN_BAD_RPT) && grep -q '^FAIL scan: chain 2 ' $(SCAN_BAD_RPT) \
	  && ! grep -q '^FAIL scan: chain [03] ' $(SCAN_BAD_RPT) \
	  || { grep '^FAIL scan' $(SCAN_BAD_RPT); echo "check_floorplan: the bad scan case must fail on chains 1 and 2 alone"; exit 1; }
	@grep '^FAIL scan' $(SCAN_BAD_RPT)
