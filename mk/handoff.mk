# =============================================================================
# handoff.mk : hand-off views of both levels and their manifest
# =============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_LEVELS := render_tile render_top
HANDOFF_MODES  := func shift
HANDOFF_RUN    ?= $(RUN)
# The commit is marked modified only for changes outside the documents that
# the run itself writes.
RUN_DOCUMENTS  := README.rst doc/stage_table.rst doc/top_cells.rst doc/latency_table.rst runs/handoff_manifest.rst \
                  runs/signoff.csv
HANDOFF_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- . \
                    $(addprefix ':!',$(RUN_DOCUMENTS)) 2>/dev/null || echo -modified)

# =============================================================================
# Constraints of each mode
# =============================================================================

# $(1) level, $(2) mode
define handoff_sdc_rule
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb flow/lib/views.tcl $$($(1)_SDC)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@$$(call flow_env,$(1)) FLOW_STAGE=views FLOW_INPUT=$(BUILD)/$(1)/final.odb FLOW_VIEW=sdc_$(2) \
	$$(call pnr_cmd,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_sdc_$(2).log) > /dev/null \
	|| { tail -20 $(BUILD)/$(1)/logs/views_sdc_$(2).log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# =============================================================================
# View checks
# =============================================================================

# Every Liberty view must carry the LEF's pins, and clock to output must
# rise from the fast to the typical to the slow corner.
.PHONY: check-views check-views-bad
check-views: views-render_tile views-render_top
	@$(foreach level,$(HANDOFF_LEVELS),\
	  $(PYTHON) scripts/check_views.py --level $(level) --lef $(LEVEL_DIR_$(level))/views/$(level).lef \
	    --fast $(LEVEL_DIR_$(level))/views/$(level)_fast.lib --typical $(LEVEL_DIR_$(level))/views/$(level)_typical.lib \
	    --slow $(LEVEL_DIR_$(level))/views/$(level)_slow.lib || exit 1;)

VIEWS_BAD := tests/cases/views_bad

check-views-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/check_views.py --level bad --lef $(VIEWS_BAD)/bad.lef --fast $(VIEWS_BAD)/fast.lib \
	  --typical $(VIEWS_BAD)/typical.lib --slow $(VIEWS_BAD)/slow.lib > $(CHECKS)/views_bad.log 2>&1; then \
	  cat $(CHECKS)/views_bad.log; echo "check-views-bad: the bad case passed"; exit 1; fi
	@grep -q "LEF pin in_b missing" $(CHECKS)/views_bad.log && grep -q "not in corner order" $(CHECKS)/views_bad.log \
	  || { cat $(CHECKS)/views_bad.log; echo "check-views-bad: a fault went unseen"; exit 1; }
	@echo "check-views-bad: the bad case fails as expected"

# =============================================================================
# Latency table
# =============================================================================

# Written into the integration notes and the README from the bench log that
# the target measurements read.
LATENCY_BAD := tests/cases/latency_bad.log

.PHONY: latency-table latency-table-bad
latency-table:
	$(PYTHON) scripts/latency_table.py --log '$(LATENCY_LOG)' --package rtl/render_pkg.sv \
	  --run "$(HANDOFF_RUN) at commit $(HANDOFF_COMMIT)" --out doc/latency_table.rst --readme README.rst

latency-table-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/latency_table.py --log $(LATENCY_BAD) --package rtl/render_pkg.sv \
	  --run bad --out $(CHECKS)/latency_bad.rst > $(CHECKS)/latency_bad.log 2>&1; then \
	  cat $(CHECKS)/latency_bad.log; echo "latency-table-bad: the bad case passed"; exit 1; fi
	@grep -q "^FAIL port 2 lane 1 group 3: 25 cycles" $(CHECKS)/latency_bad.log \
	  && grep -q "^FAIL port 3 lane 3: no latency line" $(CHECKS)/latency_bad.log \
	  || { cat $(CHECKS)/latency_bad.log; echo "latency-table-bad: a fault went unseen"; exit 1; }
	@echo "latency-table-bad: the bad case fails as expected"

# =============================================================================
# Hand-off
# =============================================================================

# Both levels' views from the current build, the pin order, the stage and
# latency tables, and a manifest that ties each GDS to its sign-off run.
HANDOFF_VIEWS = $(addprefix $(LEVEL_DIR_$(1))/views/$(1),.lef _slow.lib _typical.lib _fast.lib .gds .v .spef .sdc \
                  $(addprefix _,$(addsuffix .sdc,$(HANDOFF_MODES))))

.PHONY: handoff
handoff: check-views $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_VIEWS,$(level)))
	rm -rf $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do mkdir -p $(HANDOFF)/$$level; done
	cp $(call HANDOFF_VIEWS,render_tile) $(HANDOFF)/render_tile/
	cp $(call HANDOFF_VIEWS,render_top) $(HANDOFF)/render_top/
	cp flow/render_top/pin_order.csv doc/stage_table.rst doc/latency_table.rst $(HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT) \
	  --previous runs/handoff_manifest_1_4.rst --previous-name "release 1.4 (run rel-5)" \
	  $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(BUILD)/signoff/$(level)/report.json) \
	  --out $(HANDOFF)/manifest.rst
	cp $(HANDOFF)/manifest.rst runs/handoff_manifest.rst
