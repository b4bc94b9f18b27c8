# =============================================================================
# checks.mk : continuous integration and sign-off check targets
# =============================================================================

include tools/equivalence/equivalence.mk

CHECKS   := $(BUILD)/checks
SIGNOFF  ?= signoff
PYTHON   ?= python3

# =============================================================================
# Function checks
# =============================================================================

# Mutants join a level's list once its bench passes.
FUNCTION_render_tile := lock,design,bench
FUNCTION_render_top  := lock,design,bench

CONFIG_render_tile := signoff/render_tile.toml
CONFIG_render_top  := signoff/render_top.toml

.PHONY: function-render_tile function-render_top
function-render_tile function-render_top: function-%:
	$(SIGNOFF) run $(CONFIG_$*) --only $(FUNCTION_$*) --out $(CHECKS)/$*.function

# =============================================================================
# Model tests
# =============================================================================

.PHONY: model-tests
model-tests:
	$(PYTHON) -m pytest -q model

# =============================================================================
# Equivalence of the placed tile
# =============================================================================

# The checker refuses inputs behind a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_RTL_render_tile := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/render_tile.json"))["files"]))')

.PHONY: equiv-render_tile
equiv-render_tile: $(BUILD)/render_tile/checks.rpt
	set -e; work=$$(realpath -m $(CHECKS))/render_tile.equiv; \
	rm -rf $$work; mkdir -p $$work/in; \
	$(call equiv_ref_cmd,render_tile,$(LIBS_SLOW),$$work/in/ref.v,$(EQUIV_RTL_render_tile)) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	$(PYTHON) scripts/drop_output.py $(BUILD)/render_tile/repair.v $$work/in/net.v --top render_tile --port scan_out; \
	cp -r $(BUILD)/synth/render_tile/stages $$work/in/stages; \
	{ cat $(EQUIV_JOBS)/render_tile.yaml; \
	  echo "liberty_files: [$$(echo $(LIBS_SLOW) | sed 's/ /, /g')]"; } > $$work/job.yaml; \
	cd $$work && $(call equiv_cmd,job.yaml)

# =============================================================================
# Early constraint checks
# =============================================================================

# The tile on its placed DEF, the top on its synthesized netlist
EARLY_render_tile := $(BUILD)/render_tile/repair.def
EARLY_render_top  := $(BUILD)/synth/render_top/render_top.v

.PHONY: early-render_tile early-render_top
early-render_tile: $(BUILD)/render_tile/checks.rpt
early-render_top: $(BUILD)/synth/render_top/render_top.v
early-render_tile early-render_top: early-%:
	$(SIGNOFF) run $(CONFIG_$*) --early $(EARLY_$*) --out $(CHECKS)/$*.early

# =============================================================================
# Floorplan and scan targets
# =============================================================================

.PHONY: floorplan-check
floorplan-check:
	$(PYTHON) scripts/check_floorplan.py

# =============================================================================
# CI
# =============================================================================

.PHONY: ci

# Every step runs, and any failure fails the whole. A step that cannot run
# (a missing script, view or netlist) fails as well.
CI_STEPS := function-render_tile function-render_top model-tests \
            check-render_tile equiv-render_tile early-render_tile early-render_top \
            floorplan-check

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed: $(words $(CI_STEPS)) steps"
