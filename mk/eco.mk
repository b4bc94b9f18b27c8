# =============================================================================
# eco.mk : a functional change order on the routed top
# =============================================================================

# The change is a set of patches in eco/, applied to a copy of rtl/ and tb/.
# Only the changed registers' logic is taken from the new synthesis; the
# routed top in build/render_top is the start, and every cell that the
# change does not touch keeps its place. The stage last ran in run eco-1,
# which made release 1.1 from the routed top of release 1.0 (commit
# a74d5df); eco/ is empty since rtl/ and tb/ hold release 1.1. A release
# run does not use it.
ECO_BASE_COMMIT := a74d5df
ECO_SRC         := $(BUILD)/eco/src
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))

# A deliberate fault of the sign-off configuration's fault entries, patched
# in after the change (paths as in the copy: rtl/..., tb/...)
ECO_FAULT ?=

# =============================================================================
# Patched sources
# =============================================================================

ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))

$(ECO_SRC)/source.sum: FORCE
	$(call digest,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_FAULT),fault=$(ECO_FAULT))

$(ECO_SRC)/applied: $(ECO_SRC)/source.sum
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES) $(ECO_FAULT); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# =============================================================================
# Synthesis of the changed RTL
# =============================================================================

# The same script and settings as the frozen top's synthesis, on the patched
# copy. Only the changed registers' logic is taken from this netlist.
render_top_ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(render_top_RTL))

$(ECO_SYNTH)/render_top.sum: $(ECO_SRC)/applied $(render_top_SDC) tools/synth.tcl tools/tools.mk $(TILE_LIB_SLOW) FORCE
	$(call digest,$(render_top_ECO_RTL) $(render_top_SDC) $(render_top_LIBS_SLOW) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(DONT_USE) $(LIBS_SLOW) threads=$(THREADS) gate=$(CLOCK_GATE)/$(CLOCK_GATE_MIN_BITS)/$(CLOCK_GATE_MAX_BITS))

$(ECO_SYNTH)/render_top.v: $(ECO_SYNTH)/render_top.sum
	rm -rf $(ECO_SYNTH)/stages $(ECO_SYNTH)/hints
	@echo "render_top: synthesis of the change"
	@SYNTH_TOP=render_top SYNTH_RTL="$(render_top_ECO_RTL)" SYNTH_SDC=$(render_top_SDC) \
	SYNTH_OUT=$(ECO_SYNTH) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(LIBS_SLOW) $(render_top_LIBS_SLOW)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
	$(synth_cmd) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/render_top.v

# =============================================================================
# Plan
# =============================================================================

# Both RTL versions are elaborated with the macros and the clock gate cell as
# black boxes. The tile's RTL gives only its ports.
ECO_BLACKBOXES := render_tile fakeram_256x64 fakeram7_256x32 ICGx1_ASAP7_75t_R
ECO_MODELS     := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
ECO_BASE_RTL   := $(filter-out rtl/render_top.sv,$(render_top_RTL)) $(filter-out rtl/render_pkg.sv rtl/clock_gate.sv,$(render_tile_RTL)) rtl/render_top.sv
ECO_NEW_RTL    := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ECO_BASE_RTL))

ECO_PLAN_INPUTS := $(ECO_BASE_RTL) $(ECO_NEW_RTL) $(ECO_MODELS) $(ECO_SYNTH)/render_top.v \
                   $(BUILD)/synth/render_top/render_top.v $(BUILD)/render_top/final.v flow/lib/eco_diff.py

$(ECO_DIR)/plan.sum: $(ECO_SRC)/applied $(ECO_SYNTH)/render_top.v $(BUILD)/synth/render_top/render_top.v \
    $(BUILD)/render_top/final.odb flow/lib/eco_diff.py FORCE
	$(call digest,$(ECO_PLAN_INPUTS),$(ECO_BLACKBOXES))

$(ECO_DIR)/plan.tcl: $(ECO_DIR)/plan.sum
	@mkdir -p $(ECO_DIR)/reports
	@echo "render_top: ECO plan"
	@$(PYTHON) flow/lib/eco_diff.py --top render_top --base $(ECO_BASE_RTL) --new $(ECO_NEW_RTL) \
	  --blackbox $(ECO_BLACKBOXES) --models $(ECO_MODELS) --netlist $(ECO_SYNTH)/render_top.v \
	  --base-netlist $(BUILD)/synth/render_top/render_top.v --routed-netlist $(BUILD)/render_top/final.v \
	  --prefix eco_hold_ --out $@ --report $(ECO_DIR)/reports/plan.rpt

# The tile's chain lengths, traced in its routed netlist
$(ECO_DIR)/tile_chains.txt: $(BUILD)/render_tile/final.v scripts/scan_sim.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_sim.py lengths --netlist $< --out $@

# =============================================================================
# Parasitics of the start
# =============================================================================

# The sign-off command's extraction of the frozen top, which the ECO's timing
# repair reads
ECO_START_SIGNOFF := $(BUILD)/eco/start_signoff

$(ECO_START_SIGNOFF)/parasitics/SS.spef: $(BUILD)/render_top/final.odb $(BUILD)/render_top/final.gds
	$(SIGNOFF) run $(CONFIG_render_top) --only parasitics -D top_dir=$(BUILD)/render_top --out $(ECO_START_SIGNOFF)
	@test -f $(ECO_START_SIGNOFF)/parasitics/FF.spef

# =============================================================================
# ECO stage
# =============================================================================

ECO_INPUTS := $(BUILD)/render_top/final.odb $(ECO_DIR)/plan.tcl $(ECO_DIR)/tile_chains.txt \
              $(BUILD)/render_top/scan_chains.txt $(ECO_START_SIGNOFF)/parasitics/SS.spef \
              flow/render_top/eco.tcl flow/render_top/eco_scan.tcl flow/lib/eco.tcl flow/lib/common.tcl \
              flow/render_top/setup.tcl flow/render_top/margins.tcl $(render_top_SDC) tools/tools.mk

eco_env = $(call flow_env,render_top) FLOW_BUILD=$(ECO_DIR) \
	FLOW_ECO_PLAN=$(ECO_DIR)/plan.tcl FLOW_PARASITICS=$(ECO_START_SIGNOFF)/parasitics \
	FLOW_SCAN_REPORT=$(BUILD)/render_top/scan_chains.txt FLOW_TILE_CHAINS=$(ECO_DIR)/tile_chains.txt

$(ECO_DIR)/eco.sum: $(ECO_INPUTS) FORCE
	$(call digest,$(ECO_INPUTS),$(call flow_settings,render_top))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "render_top: ECO"
	@$(eco_env) FLOW_STAGE=eco FLOW_INPUT=$(BUILD)/render_top/final.odb \
	$(call pnr_cmd,flow/render_top/eco.tcl,$(ECO_DIR)/logs/eco.log) > /dev/null \
	|| { tail -30 $(ECO_DIR)/logs/eco.log; exit 1; }

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.odb flow/lib/final.tcl
	@echo "render_top: ECO final"
	@$(eco_env) FLOW_STAGE=final FLOW_INPUT=$(ECO_DIR)/eco.odb \
	$(call pnr_cmd,flow/lib/final.tcl,$(ECO_DIR)/logs/final.log) > /dev/null \
	|| { tail -30 $(ECO_DIR)/logs/final.log; exit 1; }

.PHONY: eco-render_top
eco-render_top: $(ECO_DIR)/final.odb

# =============================================================================
# Repair round
# =============================================================================

# The sign-off command's extraction of the ECO's layout, which the repair
# round reads
ECO_SIGNOFF := $(BUILD)/eco/eco_signoff

$(ECO_SIGNOFF)/parasitics/SS.spef: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG_render_top) --only parasitics -D top_dir=$(ECO_DIR) --out $(ECO_SIGNOFF)
	@test -f $(ECO_SIGNOFF)/parasitics/FF.spef

ECO_REPAIR_INPUTS := $(ECO_DIR)/final.odb $(ECO_SIGNOFF)/parasitics/SS.spef flow/render_top/eco_repair.tcl \
                     flow/lib/eco.tcl flow/lib/common.tcl flow/render_top/setup.tcl flow/render_top/margins.tcl \
                     $(render_top_SDC) tools/tools.mk

eco_repair_env = $(call flow_env,render_top) FLOW_BUILD=$(ECO_REPAIR_DIR) \
	FLOW_PARASITICS=$(ECO_SIGNOFF)/parasitics FLOW_ECO_CHANGES=$(ECO_DIR)/reports/eco.changes

$(ECO_REPAIR_DIR)/eco_repair.sum: $(ECO_REPAIR_INPUTS) FORCE
	$(call digest,$(ECO_REPAIR_INPUTS),$(call flow_settings,render_top))

$(ECO_REPAIR_DIR)/eco_repair.odb: $(ECO_REPAIR_DIR)/eco_repair.sum
	@mkdir -p $(ECO_REPAIR_DIR)/logs $(ECO_REPAIR_DIR)/reports
	@echo "render_top: ECO repair round"
	@$(eco_repair_env) FLOW_STAGE=eco_repair FLOW_INPUT=$(ECO_DIR)/final.odb \
	$(call pnr_cmd,flow/render_top/eco_repair.tcl,$(ECO_REPAIR_DIR)/logs/eco_repair.log) > /dev/null \
	|| { tail -30 $(ECO_REPAIR_DIR)/logs/eco_repair.log; exit 1; }

$(ECO_REPAIR_DIR)/final.odb: $(ECO_REPAIR_DIR)/eco_repair.odb flow/lib/final.tcl
	@echo "render_top: ECO repair final"
	@$(eco_repair_env) FLOW_STAGE=final FLOW_INPUT=$(ECO_REPAIR_DIR)/eco_repair.odb \
	$(call pnr_cmd,flow/lib/final.tcl,$(ECO_REPAIR_DIR)/logs/final.log) > /dev/null \
	|| { tail -30 $(ECO_REPAIR_DIR)/logs/final.log; exit 1; }

.PHONY: eco-repair-render_top
eco-repair-render_top: $(ECO_REPAIR_DIR)/final.odb

# =============================================================================
# GDS, picture and views
# =============================================================================

# $(1) folder of a routed top: the ECO's, whose GDS its extraction reads,
# and the repair round's, which is release 1.1
define eco_finish_rules
$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb
	@test -f $$@

$(1)/final.gds: $(1)/final.odb flow/lib/gds_merge.py $(render_top_GDS)
	$$(call klayout_cmd,flow/lib/gds_merge.py,$(1)/logs/gds.log,\
	  -rd def=$(1)/final.def -rd out=$$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(render_top_LEFS)" -rd gds="$(CELL_GDS) $(render_top_GDS)" -rd empty="$(render_top_NO_GDS)") \
	  || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

$(eval $(call eco_finish_rules,$(ECO_DIR)))
$(eval $(call eco_finish_rules,$(ECO_REPAIR_DIR)))

$(ECO_REPAIR_DIR)/render_top.png: $(ECO_REPAIR_DIR)/final.odb scripts/picture.py
	$(PICTURE_PYTHON) scripts/picture.py $(ECO_REPAIR_DIR)/final.def $@ --level top \
	  --width $(render_top_PICTURE_WIDTH) $(addprefix --memory ,$(render_top_NO_GDS)) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(render_top_LEFS)) > $(ECO_REPAIR_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_REPAIR_DIR)/logs/picture.log; exit 1; }

$(ECO_REPAIR_DIR)/views/render_top.lef: $(ECO_REPAIR_DIR)/final.odb flow/lib/views.tcl
	@mkdir -p $(@D)
	@$(eco_repair_env) FLOW_STAGE=views FLOW_INPUT=$(ECO_REPAIR_DIR)/final.odb FLOW_VIEW=lef \
	$(call pnr_cmd,flow/lib/views.tcl,$(ECO_REPAIR_DIR)/logs/views_lef.log) > /dev/null \
	|| { tail -20 $(ECO_REPAIR_DIR)/logs/views_lef.log; exit 1; }
$(ECO_REPAIR_DIR)/views/render_top_%.lib: $(ECO_REPAIR_DIR)/final.odb $(ECO_REPAIR_DIR)/final.spef flow/lib/views.tcl $(render_top_SDC)
	@mkdir -p $(@D)
	@$(eco_repair_env) FLOW_STAGE=views FLOW_INPUT=$(ECO_REPAIR_DIR)/final.odb FLOW_VIEW=$* \
	$(call pnr_cmd,flow/lib/views.tcl,$(ECO_REPAIR_DIR)/logs/views_$*.log) > /dev/null \
	|| { tail -20 $(ECO_REPAIR_DIR)/logs/views_$*.log; exit 1; }
$(ECO_REPAIR_DIR)/views/render_top_%.sdc: $(ECO_REPAIR_DIR)/final.odb flow/lib/views.tcl $(render_top_SDC)
	@mkdir -p $(@D)
	@$(eco_repair_env) FLOW_STAGE=views FLOW_INPUT=$(ECO_REPAIR_DIR)/final.odb FLOW_VIEW=sdc_$* \
	$(call pnr_cmd,flow/lib/views.tcl,$(ECO_REPAIR_DIR)/logs/views_sdc_$*.log) > /dev/null \
	|| { tail -20 $(ECO_REPAIR_DIR)/logs/views_sdc_$*.log; exit 1; }
$(ECO_REPAIR_DIR)/views/render_top.%: $(ECO_REPAIR_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(ECO_REPAIR_DIR)/views/render_top.sdc: $(render_top_SDC)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-gds eco-picture eco-views
eco-gds: $(ECO_REPAIR_DIR)/final.gds
eco-picture: $(ECO_REPAIR_DIR)/render_top.png
eco-views: $(addprefix $(ECO_REPAIR_DIR)/views/render_top,.lef _slow.lib _typical.lib _fast.lib .gds .v .spef .sdc)

# =============================================================================
# Checks on the patched RTL
# =============================================================================

# The frozen-placement exceptions follow the ECO stage's change report.
FROZEN_TOML := signoff/render_top.frozen.toml

.PHONY: frozen-except frozen-except-check
frozen-except: $(ECO_DIR)/eco.odb
	$(PYTHON) scripts/frozen_except.py --changes $(ECO_DIR)/reports/eco.changes \
	  --start $(BUILD)/render_top/final.def --out $(FROZEN_TOML)

frozen-except-check: $(ECO_DIR)/eco.odb
	$(PYTHON) scripts/frozen_except.py --changes $(ECO_DIR)/reports/eco.changes \
	  --start $(BUILD)/render_top/final.def --out $(FROZEN_TOML) --check
