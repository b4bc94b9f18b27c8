# =============================================================================
# circle_fix.mk : metal-only change order of release 1.4
# =============================================================================

# Not included by the Makefile since release 1.5, whose top is laid out from
# rtl/. The change order runs at commit afd050c.

# The layout stages build release 1.3's routed top in $(BUILD)/render_top from
# its own RTL (render_top_LAYOUT_RTL). The change order rewires spare cells
# of that top in FIX_DIR, which is release 1.4's top, and rtl/ is synthesized
# again in FIX_SYNTH as the reference of the change (both set in Makefile).
FIX_BASE := $(BUILD)/render_top

# Digest of release 1.3's top GDS (run rel-3)
FIX_BASE_DIGEST := eco/release_1_3/render_top.gds.sha256

# =============================================================================
# Synthesis of the fixed RTL
# =============================================================================

$(FIX_SYNTH)/render_top.sum: $(render_top_RTL) $(render_top_SDC) tools/synth.tcl tools/tools.mk $(TILE_LIB_SLOW) FORCE
	$(call digest,$(render_top_RTL) $(render_top_SDC) $(render_top_LIBS_SLOW) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(DONT_USE) $(LIBS_SLOW) threads=$(THREADS) gate=$(CLOCK_GATE)/$(CLOCK_GATE_MIN_BITS)/$(CLOCK_GATE_MAX_BITS))

$(FIX_SYNTH)/render_top.v: $(FIX_SYNTH)/render_top.sum
	rm -rf $(FIX_SYNTH)/stages $(FIX_SYNTH)/hints
	@echo "render_top: synthesis of the fixed RTL"
	@SYNTH_TOP=render_top SYNTH_RTL="$(render_top_RTL)" SYNTH_SDC=$(render_top_SDC) \
	SYNTH_OUT=$(FIX_SYNTH) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(LIBS_SLOW) $(render_top_LIBS_SLOW)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
	$(synth_cmd) > $(FIX_SYNTH)/synth.log 2>&1 || { tail -20 $(FIX_SYNTH)/synth.log; exit 1; }

.PHONY: synth-fix
synth-fix: $(FIX_SYNTH)/render_top.v

# =============================================================================
# Base
# =============================================================================

# The change order starts only from release 1.3's top as released.
$(FIX_DIR)/base.ok: $(FIX_BASE)/final.gds $(FIX_BASE_DIGEST)
	@mkdir -p $(@D)
	@digest=$$(sha256sum $(FIX_BASE)/final.gds | cut -d' ' -f1); \
	if [ "$$digest" != "$$(cat $(FIX_BASE_DIGEST))" ]; then \
	  echo "circle-fix: the base top's GDS ($$digest) is not release 1.3's ($$(cat $(FIX_BASE_DIGEST)))"; exit 1; fi
	@echo "circle-fix: the base top's GDS equals release 1.3's"
	@touch $@

# =============================================================================
# Taps and change order
# =============================================================================

# The fix's input nets, found by their function in the base netlist
FIX_TAPS_INPUTS := $(FIX_BASE)/final.v flow/lib/eco_taps.py flow/render_top/circle_fix_taps.py

$(FIX_DIR)/taps.sum: $(FIX_TAPS_INPUTS) FORCE
	$(call digest,$(FIX_TAPS_INPUTS),$(LIBS_SLOW))

$(FIX_DIR)/taps.tcl: $(FIX_DIR)/taps.sum $(FIX_DIR)/base.ok
	@echo "render_top: circle fix taps"
	@$(PYTHON) flow/lib/eco_taps.py --netlist $(FIX_BASE)/final.v --liberty $(LIBS_SLOW) \
	  --spec flow/render_top/circle_fix_taps.py $(foreach port,0 1 2 3,--instance 'g_port[$(port)].') \
	  --out $@.tmp > $(FIX_DIR)/taps.log 2>&1 || { cat $(FIX_DIR)/taps.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@

FIX_INPUTS := $(FIX_BASE)/final.odb $(FIX_BASE)/final.spef $(FIX_DIR)/taps.tcl flow/render_top/circle_fix.tcl flow/lib/eco.tcl \
              flow/lib/common.tcl flow/render_top/setup.tcl flow/render_top/margins.tcl $(render_top_SDC) tools/tools.mk

fix_env = $(call flow_env,render_top) FLOW_BUILD=$(FIX_DIR) FLOW_ECO_TAPS=$(FIX_DIR)/taps.tcl \
	FLOW_BASE_SPEF=$(FIX_BASE)/final.spef

$(FIX_DIR)/circle_fix.sum: $(FIX_INPUTS) $(FIX_DIR)/base.ok FORCE
	$(call digest,$(FIX_INPUTS),$(call flow_settings,render_top))

$(FIX_DIR)/circle_fix.odb: $(FIX_DIR)/circle_fix.sum
	@mkdir -p $(FIX_DIR)/logs $(FIX_DIR)/reports
	@echo "render_top: circle fix"
	@$(fix_env) FLOW_STAGE=circle_fix FLOW_INPUT=$(FIX_BASE)/final.odb \
	$(call pnr_cmd,flow/render_top/circle_fix.tcl,$(FIX_DIR)/logs/circle_fix.log) > /dev/null \
	|| { tail -30 $(FIX_DIR)/logs/circle_fix.log; exit 1; }

$(FIX_DIR)/final.odb: $(FIX_DIR)/circle_fix.odb flow/lib/final.tcl
	@echo "render_top: circle fix final"
	@$(fix_env) FLOW_STAGE=final FLOW_INPUT=$(FIX_DIR)/circle_fix.odb \
	$(call pnr_cmd,flow/lib/final.tcl,$(FIX_DIR)/logs/final.log) > /dev/null \
	|| { tail -30 $(FIX_DIR)/logs/final.log; exit 1; }

# The chains are those of the base.
$(FIX_DIR)/scan_chains.txt: $(FIX_BASE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: circle-fix
circle-fix: $(FIX_DIR)/final.odb $(FIX_DIR)/scan_chains.txt

# =============================================================================
# GDS, picture and views
# =============================================================================

$(FIX_DIR)/final.def $(FIX_DIR)/final.v $(FIX_DIR)/final.spef: $(FIX_DIR)/final.odb
	@test -f $@

$(FIX_DIR)/final.gds: $(FIX_DIR)/final.odb flow/lib/gds_merge.py $(render_top_GDS)
	$(call klayout_cmd,flow/lib/gds_merge.py,$(FIX_DIR)/logs/gds.log,\
	  -rd def=$(FIX_DIR)/final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(render_top_LEFS)" -rd gds="$(CELL_GDS) $(render_top_GDS)" -rd empty="$(render_top_NO_GDS)") \
	  || { tail -20 $(FIX_DIR)/logs/gds.log; exit 1; }

$(FIX_DIR)/render_top.png: $(FIX_DIR)/final.odb scripts/picture.py
	$(PICTURE_PYTHON) scripts/picture.py $(FIX_DIR)/final.def $@ --level top \
	  --width $(render_top_PICTURE_WIDTH) $(addprefix --memory ,$(render_top_NO_GDS)) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(render_top_LEFS)) > $(FIX_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/logs/picture.log; exit 1; }

$(FIX_DIR)/views/render_top.lef: $(FIX_DIR)/final.odb flow/lib/views.tcl
	@mkdir -p $(@D)
	@$(fix_env) FLOW_STAGE=views FLOW_INPUT=$(FIX_DIR)/final.odb FLOW_VIEW=lef \
	$(call pnr_cmd,flow/lib/views.tcl,$(FIX_DIR)/logs/views_lef.log) > /dev/null \
	|| { tail -20 $(FIX_DIR)/logs/views_lef.log; exit 1; }
$(FIX_DIR)/views/render_top_%.lib: $(FIX_DIR)/final.odb $(FIX_DIR)/final.spef flow/lib/views.tcl $(render_top_SDC)
	@mkdir -p $(@D)
	@$(fix_env) FLOW_STAGE=views FLOW_INPUT=$(FIX_DIR)/final.odb FLOW_VIEW=$* \
	$(call pnr_cmd,flow/lib/views.tcl,$(FIX_DIR)/logs/views_$*.log) > /dev/null \
	|| { tail -20 $(FIX_DIR)/logs/views_$*.log; exit 1; }
$(FIX_DIR)/views/render_top_%.sdc: $(FIX_DIR)/final.odb flow/lib/views.tcl $(render_top_SDC)
	@mkdir -p $(@D)
	@$(fix_env) FLOW_STAGE=views FLOW_INPUT=$(FIX_DIR)/final.odb FLOW_VIEW=sdc_$* \
	$(call pnr_cmd,flow/lib/views.tcl,$(FIX_DIR)/logs/views_sdc_$*.log) > /dev/null \
	|| { tail -20 $(FIX_DIR)/logs/views_sdc_$*.log; exit 1; }
$(FIX_DIR)/views/render_top.%: $(FIX_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(FIX_DIR)/views/render_top.sdc: $(render_top_SDC)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: circle-fix-views circle-fix-picture
circle-fix-views: $(addprefix $(FIX_DIR)/views/render_top,.lef _slow.lib _typical.lib _fast.lib .gds .v .spef .sdc) \
                  $(FIX_DIR)/scan_chains.txt
circle-fix-picture: $(FIX_DIR)/render_top.png

# =============================================================================
# What release 1.3 keeps
# =============================================================================

# The tile's hand-off views must equal release 1.3's (run rel-3) byte for
# byte. The bad case alters one digest, which the same check must fail.
FIX_TILE_DIGESTS     := eco/release_1_3/render_tile.sha256
FIX_TILE_DIGESTS_BAD := tests/cases/tile_unchanged_bad/render_tile.sha256
TILE_UNCHANGED       := $(CHECKS)/tile_unchanged

tile_digest_check = (cd $(BUILD)/render_tile/views && sha256sum --check --strict $(CURDIR)/$(1))

.PHONY: tile-unchanged tile-unchanged-bad
tile-unchanged: $(addprefix $(BUILD)/render_tile/views/render_tile,.gds .lef _slow.lib _typical.lib _fast.lib .v .spef)
	@mkdir -p $(TILE_UNCHANGED)
	@$(call tile_digest_check,$(FIX_TILE_DIGESTS)) > $(TILE_UNCHANGED)/check.log 2>&1 \
	  || { cat $(TILE_UNCHANGED)/check.log; echo "tile-unchanged: the tile's views differ from release 1.3's"; exit 1; }
	@cat $(TILE_UNCHANGED)/check.log
	@echo "tile-unchanged: $$(grep -c ': OK$$' $(TILE_UNCHANGED)/check.log) views equal release 1.3's"

tile-unchanged-bad: $(BUILD)/render_tile/views/render_tile.gds
	@mkdir -p $(TILE_UNCHANGED)
	@if $(call tile_digest_check,$(FIX_TILE_DIGESTS_BAD)) > $(TILE_UNCHANGED)/bad.log 2>&1; then \
	  cat $(TILE_UNCHANGED)/bad.log; echo "tile-unchanged-bad: an altered digest passed"; exit 1; fi
	@grep -q '^render_tile.gds: FAILED$$' $(TILE_UNCHANGED)/bad.log \
	  || { cat $(TILE_UNCHANGED)/bad.log; echo "tile-unchanged-bad: the altered digest was not named"; exit 1; }
	@echo "tile-unchanged-bad: the altered digest fails as expected"

# The GDS layers that the change order changed, measured against the base;
# a held layer of the frozen table that differs fails the check. The
# comparison exits 1 when layers differ, which is the expected outcome.
MASK_DIFF    := $(CHECKS)/mask_diff
held_layers   = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(tomllib.load(open("signoff/render_top.frozen.toml", "rb"))["frozen"]["layers"]))')

.PHONY: mask-diff
mask-diff: $(FIX_DIR)/final.gds $(FIX_BASE)/final.gds $(FIX_DIR)/base.ok
	@mkdir -p $(MASK_DIFF)
	@$(PICTURE_PYTHON) scripts/gds_layer_diff.py --names $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) \
	  $(FIX_BASE)/final.gds $(FIX_DIR)/final.gds > $(MASK_DIFF)/layers.rpt 2>&1; status=$$?; \
	  if [ $$status -gt 1 ]; then cat $(MASK_DIFF)/layers.rpt; exit 1; fi
	@grep -q '^GDS LAYER DIFF \(PASS\|FAIL\)' $(MASK_DIFF)/layers.rpt \
	  || { cat $(MASK_DIFF)/layers.rpt; echo "mask-diff: no verdict"; exit 1; }
	@held="$(held_layers)"; [ -n "$$held" ] || { echo "mask-diff: the frozen table holds no layer"; exit 1; }; \
	  bad=$$(awk -v held="$$held" 'BEGIN { n = split(held, list, " "); for (i = 1; i <= n; i++) h[list[i]] = 1 } \
	    ($$3 == "differs" || $$4 == "differs") && ($$2 in h) { print $$1 " " $$2 }' $(MASK_DIFF)/layers.rpt); \
	  if [ -n "$$bad" ]; then cat $(MASK_DIFF)/layers.rpt; echo "mask-diff: held layers differ: $$bad"; exit 1; fi; \
	  echo "mask-diff: layers that differ from release 1.3:"; awk '$$3 == "differs" || $$4 == "differs" { print "  " $$1 " " $$2 }' $(MASK_DIFF)/layers.rpt; \
	  echo "mask-diff: held layers ($$held) equal release 1.3's"

# The spares that the change order used, for the release record
FIX_SPARES_TABLE := runs/release_1_4_spares.rst

.PHONY: spares-used-table
spares-used-table: $(FIX_DIR)/circle_fix.odb scripts/spares_used_table.py
	$(PYTHON) scripts/spares_used_table.py --spares $(FIX_DIR)/reports/circle_fix.spares --run "$(RUN)" \
	  --out $(FIX_SPARES_TABLE)

# A close-up of loader 0's fix: its wires by layer, the spares used and the
# islands around the loader
$(FIX_DIR)/circle_fix_p0.png: $(FIX_DIR)/final.odb scripts/fix_picture.py
	$(PICTURE_PYTHON) scripts/fix_picture.py $(FIX_DIR)/final.def $@ --spares $(FIX_DIR)/reports/circle_fix.spares \
	  --prefix circle_fix_p0_ --window 120,5,200,55 \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(render_top_LEFS)) > $(FIX_DIR)/logs/fix_picture.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/logs/fix_picture.log; exit 1; }

circle-fix-picture: $(FIX_DIR)/circle_fix_p0.png
