# =============================================================================
# checks.mk : continuous integration and sign-off check targets
# =============================================================================

include tools/equivalence/equivalence.mk

CHECKS   := $(BUILD)/checks
SIGNOFF  ?= signoff
PYTHON   ?= python3

# The top's design description
DESIGN_JSON  := design.json
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# =============================================================================
# Function checks
# =============================================================================

# Mutants join a level's list once its bench passes.
FUNCTION_render_tile := lock,design,bench,mutants,coverage
FUNCTION_render_top  := lock,design,bench,mutants,coverage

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
	$(PYTHON) -m pytest -q tests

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
# Views of the placed tile
# =============================================================================

# CI places the tile but does not route it, so the top's early run takes
# its timing from these views instead of the hand-off views.
TILE_PLACED_VIEWS := $(BUILD)/render_tile/views_placed
TILE_PLACED_FILES := $(addprefix $(TILE_PLACED_VIEWS)/render_tile,.lef _slow.lib _typical.lib _fast.lib)

$(TILE_PLACED_VIEWS)/render_tile.lef: $(BUILD)/render_tile/repair.odb flow/lib/views.tcl
	@mkdir -p $(@D) $(BUILD)/render_tile/logs
	@$(call flow_env,render_tile) FLOW_STAGE=views_placed FLOW_INPUT=$(BUILD)/render_tile/repair.odb FLOW_VIEW=lef \
	$(call pnr_cmd,flow/lib/views.tcl,$(BUILD)/render_tile/logs/views_placed_lef.log) > /dev/null \
	|| { tail -20 $(BUILD)/render_tile/logs/views_placed_lef.log; exit 1; }

$(TILE_PLACED_VIEWS)/render_tile_%.lib: $(BUILD)/render_tile/repair.odb flow/lib/views.tcl $(render_tile_SDC)
	@mkdir -p $(@D) $(BUILD)/render_tile/logs
	@$(call flow_env,render_tile) FLOW_LIBS_TYPICAL="$(LIBS_TYPICAL)" \
	FLOW_STAGE=views_placed FLOW_INPUT=$(BUILD)/render_tile/repair.odb FLOW_VIEW=$* \
	$(call pnr_cmd,flow/lib/views.tcl,$(BUILD)/render_tile/logs/views_placed_$*.log) > /dev/null \
	|| { tail -20 $(BUILD)/render_tile/logs/views_placed_$*.log; exit 1; }

.PHONY: views-placed-render_tile
views-placed-render_tile: $(TILE_PLACED_FILES)

# =============================================================================
# Early constraint checks
# =============================================================================

# The tile on its placed DEF, the top on its synthesized netlist with the
# placed tile's views
EARLY_render_tile  := $(BUILD)/render_tile/repair.def
EARLY_render_top   := $(BUILD)/synth/render_top/render_top.v
DEFINES_render_top := -D tile_views=$(TILE_PLACED_VIEWS)

.PHONY: early-render_tile early-render_top
early-render_tile: $(BUILD)/render_tile/checks.rpt
early-render_top: $(BUILD)/synth/render_top/render_top.v $(TILE_PLACED_FILES)
early-render_tile early-render_top: early-%:
	$(SIGNOFF) run $(CONFIG_$*) --early $(EARLY_$*) $(DEFINES_$*) --out $(CHECKS)/$*.early

# =============================================================================
# Floorplan and scan targets of the tile
# =============================================================================

TILE_FLOORPLAN_BAD := tests/cases/tile_floorplan_bad

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(BUILD)/render_tile/repair.odb
	$(PYTHON) scripts/check_tile_floorplan.py $(BUILD)/render_tile/repair.def \
	  --chains $(BUILD)/render_tile/scan_chains.txt $(addprefix --lef ,$(CELL_LEFS))

# Every group of the check must name its fault in the bad case.
floorplan-check-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/check_tile_floorplan.py $(TILE_FLOORPLAN_BAD)/placed.def \
	  --chains $(TILE_FLOORPLAN_BAD)/scan_chains.txt --setup $(TILE_FLOORPLAN_BAD)/setup.tcl \
	  --floorplan $(TILE_FLOORPLAN_BAD)/floorplan.tcl --lef $(TILE_FLOORPLAN_BAD)/cells.lef \
	  > $(CHECKS)/floorplan_bad.log 2>&1; then \
	  cat $(CHECKS)/floorplan_bad.log; echo "floorplan-check-bad: the bad case passed"; exit 1; fi
	@for group in utilization macros pins "routing layers" taps scan spares; do \
	  grep -q "^FAIL $$group:" $(CHECKS)/floorplan_bad.log \
	  || { cat $(CHECKS)/floorplan_bad.log; echo "floorplan-check-bad: no $$group failure"; exit 1; }; \
	done
	@echo "floorplan-check-bad: the bad case fails as expected ($$(grep -c '^FAIL' $(CHECKS)/floorplan_bad.log) failures)"

# =============================================================================
# Spare islands
# =============================================================================

# The generator plants the faults of tests/cases/spares_bad in a copy of the
# level's layout, and every one must be named. The top's case needs the
# routed top, so it runs with sign-off.
SPARES_BAD := tests/cases/spares_bad

SPARES_DEF_render_tile   := $(BUILD)/render_tile/repair.def
SPARES_DEF_render_top    := $(LEVEL_DIR_render_top)/final.def
SPARES_CHECK_render_tile  = scripts/check_tile_floorplan.py --chains $(BUILD)/render_tile/scan_chains.txt \
                            $(addprefix --lef ,$(CELL_LEFS))
SPARES_CHECK_render_top   = scripts/check_floorplan.py $(addprefix --lef ,$(CELL_LEFS) $(render_top_LEFS))

.PHONY: spares-check-bad-render_tile spares-check-bad-render_top
spares-check-bad-render_tile: $(BUILD)/render_tile/repair.odb
spares-check-bad-render_top: $(LEVEL_DIR_render_top)/final.odb
spares-check-bad-render_tile spares-check-bad-render_top: spares-check-bad-%:
	@mkdir -p $(CHECKS)/spares_bad
	@$(PYTHON) scripts/spares_bad_def.py $(SPARES_DEF_$*) $(SPARES_BAD)/$*.faults $(CHECKS)/spares_bad/$*.def \
	  > $(CHECKS)/spares_bad/$*.log 2>&1 || { cat $(CHECKS)/spares_bad/$*.log; exit 1; }
	@if $(PYTHON) $(SPARES_CHECK_$*) $(CHECKS)/spares_bad/$*.def >> $(CHECKS)/spares_bad/$*.log 2>&1; then \
	  cat $(CHECKS)/spares_bad/$*.log; echo "spares-check-bad-$*: the bad case passed"; exit 1; fi
	@for fault in "^FAIL spares: [0-9]+ islands in the layout, the settings give [0-9]+, missing spare_i" \
	  "^FAIL spares: spread: the placeable point .* limit" \
	  "^FAIL spares: spare_i01 holds 1 of kind xnor2, which the mix does not name" \
	  "^FAIL spares: spare_i01 holds 0 xor2, the mix gives 1" \
	  "^FAIL spares: spare_i02_nand2_1 is NAND2x2_ASAP7_75t_R, the mix gives NAND2x1_ASAP7_75t_R" \
	  "^FAIL spares: spare_i03 holds 0 tiehi, the mix gives 1" \
	  "^FAIL spares: spare_i04_inv_0 lies .* from the centre of spare_i04" \
	  "^FAIL spares: spare_i05_nor2_0 A is on spare_i06_lo, not on spare_i05_lo" \
	  "^FAIL spares: spare_i06_lo also reaches spare_i05_nor2_0 A, outside the island" \
	  "^FAIL spares: spare_i07_flop_1 CLK is on scan_en, which comes from port scan_en, not from port pix_clk" \
	  "^FAIL spares: spare_i08_flop_0 SI is on .*, not on spare_i08_lo" \
	  "^FAIL spares: spare_i08_flop_0 QN is not open" \
	  "^FAIL scan: chain [0-9]+ .*passes spare flop spare_i08_flop_0"; do \
	  grep -Eq "$$fault" $(CHECKS)/spares_bad/$*.log \
	  || { cat $(CHECKS)/spares_bad/$*.log; echo "spares-check-bad-$*: no line '$$fault'"; exit 1; }; \
	done
	@rm -f $(CHECKS)/spares_bad/$*.def
	@echo "spares-check-bad-$*: the bad case fails as expected ($$(grep -c '^FAIL' $(CHECKS)/spares_bad/$*.log) failures)"

# The committed layout misuses the spares that its list names, rewires one
# that the list leaves out and adds bad tie-high nets. Every fault must be
# named, the four spares that are used correctly must raise none, and a list
# that names no spare or cannot be read must fail too.
SPARES_USED_BAD := tests/cases/spares_used_bad
SPARES_USED_LOG := $(CHECKS)/spares_used_bad

.PHONY: spares-used-bad
spares-used-bad:
	@mkdir -p $(SPARES_USED_LOG)
	@if $(PYTHON) scripts/check_floorplan.py $(SPARES_USED_BAD)/used_bad.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --no-scan --used $(SPARES_USED_BAD)/used.spares > $(SPARES_USED_LOG)/used.log 2>&1; then \
	  cat $(SPARES_USED_LOG)/used.log; echo "spares-used-bad: the bad case passed"; exit 1; fi
	@for fault in "used.spares line 15 cannot be parsed" \
	  "used-spare row 11 \(spare_i01_xor2_0\) gives inv of spare_i01, the layout holds xor2 of spare_i01" \
	  "used-spare row 12 \(spare_i01_nand2_7\) names a spare that is not in the layout" \
	  "used-spare row 13 \(spare_i01_tiehi\) names the island's tiehi cell" \
	  "used-spare row 14 \(spare_i01_ao22_0\) names the spare a second time" \
	  "spare_i01_nand2_1 Y is open, and the change order uses" \
	  "spare_i01_nor2_1 A is open, and the change order uses" \
	  "spare_i01_aoi21_0 A2 is on fix_undriven, which nothing drives" \
	  "spare_i01_oai21_0 A2 is on the tie net spare_i02_lo, not on spare_i01_lo or spare_i01_hi" \
	  "spare_i01_aoi22_0 A2 is on the tie net const_low" \
	  "spare_i02_nand2_0 A is on fix_word, not on spare_i02_lo" \
	  "spare_i02_nand2_0 Y is not open" \
	  "spare_i01_hi is driven by spare_i01_tiehi H, spare_i01_buf2_0 Y, not by spare_i01_tiehi alone" \
	  "spare_i02_hi also reaches spare_i01_inv_1 A, outside the island" \
	  "spare_i09_hi belongs to no island of the layout"; do \
	  grep -Eq "^FAIL spares: .*$$fault" $(SPARES_USED_LOG)/used.log \
	  || { cat $(SPARES_USED_LOG)/used.log; echo "spares-used-bad: no line '$$fault'"; exit 1; }; \
	done
	@! grep -E '^FAIL spares: spare_i01_(ao22_0|nand2_0|nor2_0|inv_0) ' $(SPARES_USED_LOG)/used.log \
	  || { echo "spares-used-bad: a spare that is used correctly failed"; exit 1; }
	@grep -q '^check_floorplan: spares: 10 used by the change order (1 island), 7 unused' $(SPARES_USED_LOG)/used.log \
	  || { cat $(SPARES_USED_LOG)/used.log; echo "spares-used-bad: no count of the used spares"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py $(SPARES_USED_BAD)/used_bad.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --no-scan --used $(SPARES_USED_BAD)/empty.spares > $(SPARES_USED_LOG)/empty.log 2>&1 \
	  || ! grep -q '^FAIL spares: the used-spare list names no spare' $(SPARES_USED_LOG)/empty.log; then \
	  cat $(SPARES_USED_LOG)/empty.log; echo "spares-used-bad: an empty list was not named"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py $(SPARES_USED_BAD)/used_bad.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --no-scan --used $(SPARES_USED_BAD)/absent.spares > $(SPARES_USED_LOG)/absent.log 2>&1 \
	  || ! grep -q 'cannot read the used-spare list' $(SPARES_USED_LOG)/absent.log; then \
	  cat $(SPARES_USED_LOG)/absent.log; echo "spares-used-bad: an absent list was not named"; exit 1; fi
	@echo "spares-used-bad: the bad case fails as expected ($$(grep -c '^FAIL spares' $(SPARES_USED_LOG)/used.log) spares failures)"

# =============================================================================
# Tile views against the last release
# =============================================================================

# The tile's RTL, constraints and flow are those of release 1.3, so its
# hand-off views must equal run rel-3's byte for byte. The bad case alters
# one digest, which the same check must fail.
TILE_DIGESTS     := eco/release_1_3/render_tile.sha256
TILE_DIGESTS_BAD := tests/cases/tile_unchanged_bad/render_tile.sha256
TILE_UNCHANGED   := $(CHECKS)/tile_unchanged

tile_digest_check = (cd $(BUILD)/render_tile/views && sha256sum --check --strict $(CURDIR)/$(1))

.PHONY: tile-unchanged tile-unchanged-bad
tile-unchanged: $(addprefix $(BUILD)/render_tile/views/render_tile,.gds .lef _slow.lib _typical.lib _fast.lib .v .spef)
	@mkdir -p $(TILE_UNCHANGED)
	@$(call tile_digest_check,$(TILE_DIGESTS)) > $(TILE_UNCHANGED)/check.log 2>&1 \
	  || { cat $(TILE_UNCHANGED)/check.log; echo "tile-unchanged: the tile's views differ from release 1.3's"; exit 1; }
	@cat $(TILE_UNCHANGED)/check.log
	@echo "tile-unchanged: $$(grep -c ': OK$$' $(TILE_UNCHANGED)/check.log) views equal release 1.3's"

tile-unchanged-bad: $(BUILD)/render_tile/views/render_tile.gds
	@mkdir -p $(TILE_UNCHANGED)
	@if $(call tile_digest_check,$(TILE_DIGESTS_BAD)) > $(TILE_UNCHANGED)/bad.log 2>&1; then \
	  cat $(TILE_UNCHANGED)/bad.log; echo "tile-unchanged-bad: an altered digest passed"; exit 1; fi
	@grep -q '^render_tile.gds: FAILED$$' $(TILE_UNCHANGED)/bad.log \
	  || { cat $(TILE_UNCHANGED)/bad.log; echo "tile-unchanged-bad: the altered digest was not named"; exit 1; }
	@echo "tile-unchanged-bad: the altered digest fails as expected"

# =============================================================================
# Four-state reset simulation of the top
# =============================================================================

RESET_SIM       := $(CHECKS)/reset_sim
RESET_SIM_FILES := $(DESIGN_FILES) $(sort $(wildcard tb/models/*.sv)) tb/reset_sim_tb.sv
RESET_SIM_BAD   := tests/cases/reset_sim_early.args

.PHONY: reset-sim reset-sim-bad
reset-sim:
	@mkdir -p $(RESET_SIM)
	@$(call sim_cmd,$(RESET_SIM_FILES),reset_sim_tb,1,) > $(RESET_SIM)/reset_sim.log 2>&1 \
	  || { tail -30 $(RESET_SIM)/reset_sim.log; exit 1; }
	@grep -qx "RESET SIM PASS" $(RESET_SIM)/reset_sim.log || { tail -30 $(RESET_SIM)/reset_sim.log; exit 1; }
	@grep "^reset_sim_tb:" $(RESET_SIM)/reset_sim.log | tail -1
	@echo "reset-sim: pass"

# The bad case checks one edge before the reset acts, which must fail.
reset-sim-bad:
	@mkdir -p $(RESET_SIM)
	@if $(call sim_cmd,$(RESET_SIM_FILES),reset_sim_tb,1,$$(cat $(RESET_SIM_BAD))) > $(RESET_SIM)/reset_sim_bad.log 2>&1; then \
	  tail -5 $(RESET_SIM)/reset_sim_bad.log; echo "reset-sim-bad: the bad case passed"; exit 1; fi
	@grep -qx "RESET SIM FAIL" $(RESET_SIM)/reset_sim_bad.log \
	  || { tail -30 $(RESET_SIM)/reset_sim_bad.log; echo "reset-sim-bad: failed without a verdict"; exit 1; }
	@grep -m1 "unknown before" $(RESET_SIM)/reset_sim_bad.log
	@echo "reset-sim-bad: the bad case fails as expected"

# =============================================================================
# Ring accesses against loads
# =============================================================================

# The bench asserts on the top's internal signals, so it runs at RTL only.
# Each seed gives the ring clock another phase.
RING_ACCESS        := $(CHECKS)/ring_access
RING_ACCESS_BENCH  := $(sort $(wildcard tb/models/*.sv)) tb/ring_access_tb.sv
RING_ACCESS_SEEDS  := 1 2 3
RING_ACCESS_FAULT  := tests/cases/faults/access_accept_unblocked.patch
RING_ACCESS_BAD    := $(RING_ACCESS)/bad

.PHONY: ring-access-check ring-access-check-bad
ring-access-check:
	@mkdir -p $(RING_ACCESS)
	@for seed in $(RING_ACCESS_SEEDS); do \
	  log=$(RING_ACCESS)/seed_$$seed.log; \
	  $(call sim_cmd,$(DESIGN_FILES) $(RING_ACCESS_BENCH),ring_access_tb,$$seed,+seed=$$seed) > $$log 2>&1 \
	    || { tail -12 $$log; exit 1; }; \
	  tail -1 $$log | grep -qx "RING ACCESS PASS" || { tail -12 $$log; exit 1; }; \
	  grep "^ring_access_tb: accesses" $$log; \
	done
	@echo "ring-access-check: pass"

# The bad case plants a fault of the access block in a copy of rtl/, and the
# bench must name the rule that it breaks.
ring-access-check-bad:
	@rm -rf $(RING_ACCESS_BAD)
	@mkdir -p $(RING_ACCESS_BAD)
	@cp -r rtl $(RING_ACCESS_BAD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(RING_ACCESS_BAD) < $(RING_ACCESS_FAULT)
	@if $(call sim_cmd,$(patsubst rtl/%,$(RING_ACCESS_BAD)/rtl/%,$(DESIGN_FILES)) $(RING_ACCESS_BENCH),ring_access_tb,1,+seed=1) \
	  > $(RING_ACCESS)/bad.log 2>&1; then \
	  tail -12 $(RING_ACCESS)/bad.log; echo "ring-access-check-bad: the bad case passed"; exit 1; fi
	@tail -1 $(RING_ACCESS)/bad.log | grep "^RING ACCESS FAIL: access after the accepting edge" \
	  || { tail -12 $(RING_ACCESS)/bad.log; echo "ring-access-check-bad: failed without naming the rule"; exit 1; }
	@echo "ring-access-check-bad: the bad case fails as expected"

# =============================================================================
# CI
# =============================================================================

.PHONY: ci

# Every step runs, and any failure fails the whole. A step that cannot run
# (a missing script, view or netlist) fails as well. The last line counts
# the steps.
CI_STEPS := function-render_tile function-render_top model-tests \
            check-render_tile equiv-render_tile early-render_tile \
            views-placed-render_tile early-render_top \
            floorplan-check floorplan-check-bad reset-sim reset-sim-bad \
            ring-access-check ring-access-check-bad \
            check-floorplan-render_top-bad stage-table-bad measure-targets-bad \
            unit-cells-bad latency-table-bad check-views-bad tile-power-check-bad \
            tile-ir-sources-bad power-report-bad correlate-bad gating-proofs gating-proofs-bad \
            check-rst check-rst-bad spares-check-bad-render_tile scan-spare-bad spares-used-bad

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	  echo "=== $$step: $$result, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# =============================================================================
# Sign-off
# =============================================================================

# The whole run of each level, tile first, and the checks that the command
# leaves to the project. Outside CI.
SIGNOFF_STEPS := reset-sim ring-access-check ring-access-check-bad \
                 floorplan-check floorplan-check-bad \
                 check-floorplan-render_top check-floorplan-render_top-bad spares-used-bad tile-unchanged tile-unchanged-bad \
                 spares-check-bad-render_tile spares-check-bad-render_top scan-spare-bad \
                 scan-sim-render_tile scan-sim-render_top stage-table measure-targets \
                 flat-timing clock-arrival clock-arrival-bad tile-power-check latency-table latency-table-bad check-views-bad \
                 unit-cells unit-cells-bad stage-table-bad scan-sim-render_tile-bad \
                 scan-sim-render_top-bad flat-timing-bad tile-power-check-bad \
                 tile-ir-sources-bad measure-targets-bad scan-report-bad power-report power-report-bad \
                 correlate correlate-bad gating-proofs gating-proofs-bad decap-cells-bad check-views handoff

.PHONY: signoff signoff-render_tile signoff-render_top
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff-render_tile: views-render_tile gds-render_tile
	$(SIGNOFF) run $(CONFIG_render_tile) $(SIGNOFF_FLAGS)
signoff-render_top: views-render_top gds-render_top
	$(SIGNOFF) run $(CONFIG_render_top) $(SIGNOFF_FLAGS)

# Each step is a make of its own, so that the top is read only once the tile
# is routed and signed off. TILE_VIEWS=handoff holds the top to the tile's
# routed views, because in a clean build make would otherwise choose the
# placed stand-in, which it picks when no routed view exists yet. Each step
# prints its wall time.
signoff:
	@failed=""; \
	for step in signoff-render_tile signoff-render_top $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory TILE_VIEWS=handoff $$step; then result=pass; \
	  else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "=== $$step: $$result, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
