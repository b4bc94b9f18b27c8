# =============================================================================
# hierarchy_checks.mk : flat timing, tile power, tile IR feed points
# =============================================================================

# =============================================================================
# Flat timing
# =============================================================================

# Both levels' netlists and parasitics come from their sign-off runs once the
# top's run has extracted its own, and from the flow's final databases until
# then, so that the two levels never mix sources.
FLAT         ?= $(BUILD)/checks/flat_timing
FLAT_CORNERS := slow fast
FLAT_MODES   := func shift
FLAT_BAD     := tests/cases/flat_timing_bad

flat_signoff = $(wildcard $(BUILD)/signoff/render_top/parasitics/SS.spef)
flat_netlist = $(if $(flat_signoff),$(BUILD)/signoff/$(1)/layout/final.v,$(LEVEL_DIR_$(1))/final.v)
flat_spef    = $(if $(flat_signoff),$(BUILD)/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef,$(LEVEL_DIR_$(1))/final.spef)

FLAT_LIBS_slow = $(LIBS_SLOW) $(SRAM_LIBS)
FLAT_LIBS_fast = $(LIBS_FAST) $(SRAM_LIBS)

# $(1) mode, $(2) corner
define flat_rules
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	@mkdir -p $$(FLAT)
	@echo "flat timing: $(1), $(2)"
	@SDC_MODE=$(1) FLAT_LIBS="$$(FLAT_LIBS_$(2))" FLAT_SDC=$$(or $$(FLAT_SDC),$$(render_top_SDC)) \
	FLAT_TOP_NETLIST=$$(or $$(FLAT_TOP_NETLIST),$$(call flat_netlist,render_top)) \
	FLAT_TILE_NETLIST=$$(or $$(FLAT_TILE_NETLIST),$$(call flat_netlist,render_tile)) \
	FLAT_TOP_SPEF=$$(or $$(FLAT_TOP_SPEF),$$(call flat_spef,render_top,$(2))) \
	FLAT_TILE_SPEF=$$(or $$(FLAT_TILE_SPEF),$$(call flat_spef,render_tile,$(2))) \
	FLAT_REPORT=$$(FLAT)/$(1)_$(2).rpt \
	$$(call pnr_cmd,scripts/flat_timing.tcl,$$(FLAT)/$(1)_$(2).log) > /dev/null 2>&1; \
	status=$$$$?; \
	cat $$(FLAT)/$(1)_$(2).rpt 2>/dev/null; \
	grep -h "^FLAT TIMING" $$(FLAT)/$(1)_$(2).log \
	  || { tail -20 $$(FLAT)/$(1)_$(2).log; echo "FLAT TIMING FAIL: no verdict"; exit 1; }; \
	exit $$$$status
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Every mode and corner runs, and any failure fails the whole.
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory flat-timing-$$mode-$$corner || failed="$$failed $$mode-$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed:$$failed"; exit 1; fi; \
	echo "flat-timing: pass"

# The bad case reads the tile without parasitics and with uncertainty beyond
# the period, so that the annotation and every class of path must fail.
flat-timing-bad:
	@mkdir -p $(FLAT)
	@if $(MAKE) --no-print-directory flat-timing-func-slow FLAT=$(FLAT)/bad \
	  FLAT_SDC=$(FLAT_BAD)/constraints.sdc FLAT_TILE_SPEF=$(FLAT_BAD)/tile.spef > $(FLAT)/bad.log 2>&1; then \
	  cat $(FLAT)/bad.log; echo "flat-timing-bad: the bad case passed"; exit 1; fi
	@for failure in annotation "setup inside" "setup crossing" "setup top" "hold inside" "hold crossing" "hold top"; do \
	  grep -q "^FAIL $$failure" $(FLAT)/bad.log \
	  || { cat $(FLAT)/bad.log; echo "flat-timing-bad: no $$failure failure"; exit 1; }; \
	done
	@grep "^FAIL" $(FLAT)/bad.log
	@echo "flat-timing-bad: the bad case fails as expected"

# =============================================================================
# Tile power in the top's run
# =============================================================================

TILE_POWER_BAD := tests/cases/tile_power_bad

.PHONY: tile-power-check tile-power-check-bad
tile-power-check:
	$(PYTHON) scripts/tile_power_check.py --top $(BUILD)/signoff/render_top --tile $(BUILD)/signoff/render_tile \
	  --config $(CONFIG_render_top) --master render_tile --copies 16 --tolerance 10

tile-power-check-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/tile_power_check.py --top $(TILE_POWER_BAD)/render_top --tile $(TILE_POWER_BAD)/render_tile \
	  --master render_tile --copies 16 --tolerance 10 > $(CHECKS)/tile_power_bad.log 2>&1; then \
	  cat $(CHECKS)/tile_power_bad.log; echo "tile-power-check-bad: the bad case passed"; exit 1; fi
	@for failure in zero missing sum total; do \
	  grep -q "^FAIL $$failure:" $(CHECKS)/tile_power_bad.log \
	  || { cat $(CHECKS)/tile_power_bad.log; echo "tile-power-check-bad: no $$failure failure"; exit 1; }; \
	done
	@grep "^FAIL" $(CHECKS)/tile_power_bad.log
	@echo "tile-power-check-bad: the bad case fails as expected"

# =============================================================================
# Tile IR feed points
# =============================================================================

# The tile's sign-off run is fed where the top's stacks land on its straps.
# The file is committed, so this target is run again whenever either grid
# changes.
TILE_IR_SOURCES     := signoff/render_tile.power.toml
TILE_IR_SOURCES_BAD := tests/cases/tile_ir_sources_bad

.PHONY: tile-ir-sources tile-ir-sources-bad
tile-ir-sources: $(BUILD)/render_tile/final.def $(BUILD)/render_top/floorplan.odb
	$(PYTHON) scripts/gen_tile_ir_sources.py $(BUILD)/render_tile/final.def $(BUILD)/render_top/floorplan.def \
	  --output $(TILE_IR_SOURCES)
	$(SIGNOFF) validate $(CONFIG_render_tile)

# In the bad case the flipped tile's VSS stack lacks its V6 cut.
tile-ir-sources-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/gen_tile_ir_sources.py $(TILE_IR_SOURCES_BAD)/tile.def $(TILE_IR_SOURCES_BAD)/top.def \
	  --output $(CHECKS)/tile_ir_sources_bad.toml > $(CHECKS)/tile_ir_sources_bad.log 2>&1; then \
	  cat $(CHECKS)/tile_ir_sources_bad.log; echo "tile-ir-sources-bad: the bad case passed"; exit 1; fi
	@grep "tile_flipped: no stack from M8 lands on its VSS straps" $(CHECKS)/tile_ir_sources_bad.log \
	  || { cat $(CHECKS)/tile_ir_sources_bad.log; echo "tile-ir-sources-bad: failed for another reason"; exit 1; }
	@echo "tile-ir-sources-bad: the bad case fails as expected"
