# =============================================================================
# routed_checks.mk : scan shift, stage table and targets
# =============================================================================

# These checks read the layout databases but do not rebuild them. A missing
# database, report or log fails the check.

HERE        := $(CURDIR)
SCAN_SIM    := $(CHECKS)/scan_sim
STAGE_TABLE := $(CHECKS)/stage_table
MEASURE     := $(CHECKS)/measure_targets

# =============================================================================
# Clock arrival at the top's registers
# =============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# the hand-off's counterparts must take as their edge. One session a corner;
# the report holds a line a clock and corner.
CLOCK_ARRIVAL := $(CHECKS)/clock_arrival

.PHONY: clock-arrival
clock-arrival: $(LEVEL_DIR_render_top)/final.odb $(LEVEL_DIR_render_top)/final.spef flow/lib/clock_arrival.tcl
	@rm -rf $(CLOCK_ARRIVAL) && mkdir -p $(CLOCK_ARRIVAL)
	@for corner in slow fast; do \
	  $(call flow_env,render_top) FLOW_BUILD=$(LEVEL_DIR_render_top) FLOW_STAGE=views SDC_MODE=func \
	  FLOW_INPUT=$(LEVEL_DIR_render_top)/final.odb FLOW_CORNER=$$corner FLOW_CLOCKS="pix_clk ring_clk" \
	  FLOW_REPORT=$(CLOCK_ARRIVAL)/$$corner.rpt \
	  $(call pnr_cmd,flow/lib/clock_arrival.tcl,$(CLOCK_ARRIVAL)/$$corner.log) > /dev/null \
	  || { tail -20 $(CLOCK_ARRIVAL)/$$corner.log; exit 1; }; \
	done
	@cat $(CLOCK_ARRIVAL)/slow.rpt $(CLOCK_ARRIVAL)/fast.rpt > $(CLOCK_ARRIVAL)/arrival.rpt
	@test $$(grep -cE '^(pix|ring)_clk +(slow|fast) +[0-9]+\.[0-9] ps$$' $(CLOCK_ARRIVAL)/arrival.rpt) -eq 4 \
	  || { cat $(CLOCK_ARRIVAL)/arrival.rpt; echo "clock-arrival: expected a figure for each clock at slow and fast"; exit 1; }
	@cat $(CLOCK_ARRIVAL)/arrival.rpt

# A clock that the top does not have must stop the script.
.PHONY: clock-arrival-bad
clock-arrival-bad: $(LEVEL_DIR_render_top)/final.odb $(LEVEL_DIR_render_top)/final.spef flow/lib/clock_arrival.tcl
	@mkdir -p $(CLOCK_ARRIVAL)
	@if $(call flow_env,render_top) FLOW_BUILD=$(LEVEL_DIR_render_top) FLOW_STAGE=views SDC_MODE=func \
	  FLOW_INPUT=$(LEVEL_DIR_render_top)/final.odb FLOW_CORNER=fast FLOW_CLOCKS="pix_clk link_clk" \
	  FLOW_REPORT=$(CLOCK_ARRIVAL)/bad.rpt \
	  $(call pnr_cmd,flow/lib/clock_arrival.tcl,$(CLOCK_ARRIVAL)/bad.log) > /dev/null; then \
	  echo "clock-arrival-bad: an absent clock gave a report"; exit 1; fi
	@grep -q 'clock_arrival: no clock link_clk' $(CLOCK_ARRIVAL)/bad.log \
	  || { tail -20 $(CLOCK_ARRIVAL)/bad.log; echo "clock-arrival-bad: the absent clock was not named"; exit 1; }
	@echo "clock-arrival-bad: the absent clock fails as expected"

# =============================================================================
# Scan shift simulation
# =============================================================================

# Models of every cell in the netlists, from the Liberty functions, because
# the platform's models cover the RVT cells alone.
SCAN_BENCH        := $(HERE)/tb/scan_shift_tb.sv
SCAN_MEMORIES     := $(HERE)/tb/models/fakeram_256x64.sv $(HERE)/tb/models/fakeram7_256x32.sv
TILE_NETLIST      := $(HERE)/$(BUILD)/render_tile/final.v
TOP_NETLIST       := $(HERE)/$(LEVEL_DIR_render_top)/final.v
TILE_CHAINS       := $(BUILD)/render_tile/scan_chains.txt
TOP_CHAINS        := $(LEVEL_DIR_render_top)/scan_chains.txt

scan_netlists_render_tile = $(1)
scan_netlists_render_top  = $(TILE_NETLIST) $(1)
scan_sources_render_top   = $(SCAN_MEMORIES) +define+SCAN_TOP
scan_expect_render_tile   = --tile $(TILE_CHAINS)
scan_expect_render_top    = --tile $(TILE_CHAINS) --top $(TOP_CHAINS)
scan_netlist_render_tile  = $(TILE_NETLIST)
scan_netlist_render_top   = $(TOP_NETLIST)
scan_chains_render_tile   = $(TILE_CHAINS)
scan_chains_render_top    = $(TOP_CHAINS)
scan_spares_render_tile   = --netlist $(1) --report $(TILE_CHAINS)
scan_spares_render_top    = --netlist $(1) --report $(TOP_CHAINS) --tile-netlist $(TILE_NETLIST) --tile-report $(TILE_CHAINS)

# $(1) level, $(2) run folder, $(3) netlist of the level. The spare flops,
# which the spare stage adds after stitching, are found by name in the
# netlists and must stand on no chain.
define scan_run
	@rm -rf $(2) && mkdir -p $(2)
	@$(PYTHON) scripts/scan_sim.py expect $(scan_expect_$(1)) --out $(2)/chains.json \
	  --cycles $(2)/cycles.args > $(2)/expect.log || { cat $(2)/expect.log; exit 1; }
	@cat $(2)/expect.log
	@$(PYTHON) scripts/scan_sim.py spares $(call scan_spares_$(1),$(3)) --out $(2)/spares.json \
	  > $(2)/spares.log || { cat $(2)/spares.log; exit 1; }
	@cat $(2)/spares.log
	@$(PYTHON) scripts/cell_models.py $(call scan_netlists_$(1),$(3)) $(addprefix --lib ,$(LIBS_SLOW)) \
	  --out $(2)/cells.v > $(2)/models.log || { cat $(2)/models.log; exit 1; }
	@cd $(2) && $(call sim_cmd,cells.v $(call scan_netlists_$(1),$(3)) $(scan_sources_$(1)) $(SCAN_BENCH),\
	  scan_shift_tb,1,+cycles=$$(cat cycles.args) +log=shift.log) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
endef

.PHONY: scan-sim-render_tile scan-sim-render_top scan-sim-render_tile-bad scan-sim-render_top-bad
scan-sim-render_tile scan-sim-render_top: scan-sim-%:
	$(call scan_run,$*,$(SCAN_SIM)/$*,$(scan_netlist_$*))
	@$(PYTHON) scripts/scan_sim.py check --expect $(SCAN_SIM)/$*/chains.json --log $(SCAN_SIM)/$*/shift.log \
	  --spares $(SCAN_SIM)/$*/spares.json > $(SCAN_SIM)/$*/verdict.log; status=$$?; \
	grep -v '^pass' $(SCAN_SIM)/$*/verdict.log; exit $$status

# The bad case takes one flop out of a chain of the real netlist, which
# leaves that chain one flop short and inverted, and every other chain whole.
scan-sim-render_tile-bad scan-sim-render_top-bad: scan-sim-%-bad:
	@mkdir -p $(SCAN_SIM)
	@$(PYTHON) scripts/scan_sim.py skip --netlist $(scan_netlist_$*) --report $(scan_chains_$*) \
	  $$(cat tests/cases/scan_skip_$*.args) --out $(HERE)/$(SCAN_SIM)/$*-bad.v
	$(call scan_run,$*,$(SCAN_SIM)/$*-bad,$(HERE)/$(SCAN_SIM)/$*-bad.v)
	@if $(PYTHON) scripts/scan_sim.py check --expect $(SCAN_SIM)/$*-bad/chains.json \
	  --log $(SCAN_SIM)/$*-bad/shift.log --spares $(SCAN_SIM)/$*-bad/spares.json > $(SCAN_SIM)/$*-bad/verdict.log; then \
	  echo "scan-sim-$*-bad: the bad case passed"; exit 1; fi
	@grep -v '^pass' $(SCAN_SIM)/$*-bad/verdict.log
	@chain=$$(sed 's/.*--chain \([0-9]*\).*/\1/' tests/cases/scan_skip_$*.args); \
	test "$$(grep -c '^FAIL' $(SCAN_SIM)/$*-bad/verdict.log)" = 1 \
	  && grep -q "^FAIL  chain *$$chain .*inverted after" $(SCAN_SIM)/$*-bad/verdict.log \
	  || { echo "scan-sim-$*-bad: not one chain short and inverted"; exit 1; }
	@echo "scan-sim-$*-bad: the bad case fails as expected"

# The bad report is chains 0 and 1 of release 1.0's top report, which takes
# the tile's chain 0 at 655 flops. Read with the chain report of that tile
# (tile_chains.txt, from the routed tile of run eco-1), chain 0 alone must
# fail on its stated length.
SCAN_REPORT_BAD := tests/cases/scan_report_bad

.PHONY: scan-report-bad
scan-report-bad:
	@mkdir -p $(SCAN_SIM)/report-bad
	@if $(PYTHON) scripts/scan_sim.py expect --tile $(SCAN_REPORT_BAD)/tile_chains.txt --top $(SCAN_REPORT_BAD)/scan_chains.txt \
	  --out $(SCAN_SIM)/report-bad/chains.json --cycles $(SCAN_SIM)/report-bad/cycles.args \
	  > $(SCAN_SIM)/report-bad/expect.log 2>&1; then \
	  cat $(SCAN_SIM)/report-bad/expect.log; echo "scan-report-bad: the bad case passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(SCAN_SIM)/report-bad/expect.log)" = 1 \
	  && grep -q "^FAIL chain 0: the report states length 1377," $(SCAN_SIM)/report-bad/expect.log \
	  || { cat $(SCAN_SIM)/report-bad/expect.log; echo "scan-report-bad: not chain 0 alone on its length"; exit 1; }
	@grep '^FAIL' $(SCAN_SIM)/report-bad/expect.log
	@echo "scan-report-bad: the bad case fails as expected"

# The bad netlist is a tile of two chains whose spare flop spare_i00_flop_1
# was put between the last two flops of chain 1 after stitching. The spare
# flop left on its tie net must pass.
SCAN_SPARE_BAD := tests/cases/scan_spare_bad

.PHONY: scan-spare-bad
scan-spare-bad:
	@mkdir -p $(SCAN_SIM)
	@rm -f $(SCAN_SIM)/spare-bad.json
	@if $(PYTHON) scripts/scan_sim.py spares --netlist $(SCAN_SPARE_BAD)/netlist.v --report $(SCAN_SPARE_BAD)/scan_chains.txt \
	  --out $(SCAN_SIM)/spare-bad.json > $(SCAN_SIM)/spare-bad.log 2>&1; then \
	  cat $(SCAN_SIM)/spare-bad.log; echo "scan-spare-bad: the bad case passed"; exit 1; fi
	@for fault in "takes its scan input from tables.palette.3." "reaches the scan input of compositor.base_s09.1." \
	  "is on chain 1, link 3 of 4"; do \
	  grep -q "^FAIL spare flop spare_i00_flop_1 $$fault" $(SCAN_SIM)/spare-bad.log \
	  || { cat $(SCAN_SIM)/spare-bad.log; echo "scan-spare-bad: no line '$$fault'"; exit 1; }; \
	done
	@test "$$(grep -c '^FAIL' $(SCAN_SIM)/spare-bad.log)" = 3 \
	  || { cat $(SCAN_SIM)/spare-bad.log; echo "scan-spare-bad: a fault beyond spare_i00_flop_1"; exit 1; }
	@grep "^FAIL" $(SCAN_SIM)/spare-bad.log
	@echo "scan-spare-bad: the bad case fails as expected"

# =============================================================================
# Stage table
# =============================================================================

# doc/stage_table.rst is written from the routed tile. It is timed on the
# tile's sign-off parasitics, with the layout that sign-off exported with
# them, when sign-off read the current routed DEF, and otherwise on the
# flow's own extraction. STAGE_SOURCE=flow forces the latter, and STAGE_RUN
# names the run that routed the tile.
STAGE_SIGNOFF := $(BUILD)/signoff/render_tile
STAGE_RUN     ?= $(RUN)
stage_fresh    = $(shell $(PYTHON) scripts/signoff_read.py $(STAGE_SIGNOFF)/report.json \
                   $(BUILD)/render_tile/final.def 2>/dev/null && echo signoff)
STAGE_SOURCE  ?= $(or $(stage_fresh),flow)

stage_layout_signoff = $(STAGE_SIGNOFF)/layout/final.def
stage_spef_signoff   = $(STAGE_SIGNOFF)/parasitics/SS.spef
stage_layout_flow    = $(BUILD)/render_tile/final.odb
stage_spef_flow      = $(BUILD)/render_tile/final.spef

# With sign-off's parasitics the flow's extraction is timed as well, for the
# comparison in the document.
.PHONY: stage-table stage-table-bad
stage-table:
	@mkdir -p $(STAGE_TABLE)
	@rm -f $(STAGE_TABLE)/registers.txt
	@echo "stage table: $(STAGE_SOURCE) parasitics $(stage_spef_$(STAGE_SOURCE))"
	@$(call flow_env,render_tile) STAGE_LAYOUT=$(stage_layout_$(STAGE_SOURCE)) \
	STAGE_SPEF=$(stage_spef_$(STAGE_SOURCE)) STAGE_REGISTERS=$(STAGE_TABLE)/registers.txt \
	STAGE_FLOW_SPEF=$(if $(filter signoff,$(STAGE_SOURCE)),$(stage_spef_flow)) \
	$(call pnr_cmd,scripts/stage_table.tcl,$(STAGE_TABLE)/timing.log) > /dev/null \
	  || { tail -20 $(STAGE_TABLE)/timing.log; exit 1; }
	@$(PYTHON) scripts/stage_table.py --registers $(STAGE_TABLE)/registers.txt \
	  --synth $(BUILD)/synth/render_tile/render_tile.v --parasitics $(stage_spef_$(STAGE_SOURCE)) \
	  --source $(STAGE_SOURCE) --signoff-report $(STAGE_SIGNOFF)/report.json --run $(STAGE_RUN) \
	  --out doc/stage_table.rst

# The bad case has a stage without endpoints, an endpoint without slack, a
# cloned register (which must be listed with its fanouts), a missing SPEF
# and unannotated nets, a worst slack far from sign-off's, a table register
# without routed figures and one without start slack, and a register that
# calls for a clone and has none.
STAGE_TABLE_BAD := tests/cases/stage_table_bad

stage-table-bad:
	@mkdir -p $(STAGE_TABLE)
	@if $(PYTHON) scripts/stage_table.py --registers $(STAGE_TABLE_BAD)/registers.txt \
	  --synth $(STAGE_TABLE_BAD)/synth.v --parasitics $(STAGE_TABLE_BAD)/missing.spef \
	  --source signoff --signoff-report $(STAGE_TABLE_BAD)/report.json --run bad \
	  --out $(STAGE_TABLE)/bad.rst > $(STAGE_TABLE)/bad.log 2>&1; then \
	  cat $(STAGE_TABLE)/bad.log; echo "stage-table-bad: the bad case passed"; exit 1; fi
	@for fault in "^FAIL stage 02 has no register endpoint" "^FAIL .*: no setup slack at its data input" \
	  "clone .*_clone of .*, fanout 4 before, 2 and 2 after" "^FAIL parasitics .*missing.spef not found" \
	  "^FAIL 3 routed nets without parasitics" "^FAIL worst setup slack .* more than 2.0 ps apart" \
	  "^FAIL table register .*: no routed fanout" "^FAIL table register .*: no setup slack on the paths it starts" \
	  "^FAIL mode_s01.*has no clone"; do \
	  grep -q "$$fault" $(STAGE_TABLE)/bad.log \
	  || { cat $(STAGE_TABLE)/bad.log; echo "stage-table-bad: no line '$$fault'"; exit 1; }; \
	done
	@grep "^FAIL" $(STAGE_TABLE)/bad.log
	@echo "stage-table-bad: the bad case fails as expected"

# =============================================================================
# Targets
# =============================================================================

# The latency is read from the top bench's workload run of the whole
# sign-off run, or of the function checks where that has not run.
LATENCY_RUN     := run.test=workload.log
LATENCY_LOG     ?= $(firstword $(wildcard $(BUILD)/signoff/render_top/bench/$(LATENCY_RUN)) \
                     $(CHECKS)/render_top.function/bench/$(LATENCY_RUN))
MEASURE_BAD     := tests/cases/measure_targets_bad
MEASURE_CORNERS := slow fast
MEASURE_LEVELS  := render_tile render_top

# $(1) level, $(2) corner. A run that fails leaves no figures, so the table
# then shows the level's figures as unread.
define measure_run
	@$(call flow_env,$(1)) MEASURE_CORNER=$(2) FLOW_INPUT=$(LEVEL_DIR_$(1))/final.odb \
	MEASURE_SPEF=$(LEVEL_DIR_$(1))/final.spef MEASURE_FIGURES=$(MEASURE)/$(1).$(2) \
	$(call pnr_cmd,scripts/measure_targets.tcl,$(MEASURE)/$(1).$(2).log) > /dev/null \
	  || { tail -20 $(MEASURE)/$(1).$(2).log; rm -f $(MEASURE)/$(1).$(2); }

endef

.PHONY: measure-targets measure-targets-bad
measure-targets:
	@mkdir -p $(MEASURE)
	@rm -f $(foreach level,$(MEASURE_LEVELS),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/$(level).$(corner)))
	$(foreach level,$(MEASURE_LEVELS),$(foreach corner,$(MEASURE_CORNERS),$(call measure_run,$(level),$(corner))))
	@$(PYTHON) scripts/measure_targets.py --tile $(MEASURE)/render_tile.slow $(MEASURE)/render_tile.fast \
	  --top $(MEASURE)/render_top.slow $(MEASURE)/render_top.fast \
	  --tile-netlist $(BUILD)/render_tile/final.v --top-netlist $(LEVEL_DIR_render_top)/final.v \
	  --latency-log '$(LATENCY_LOG)' --package rtl/render_pkg.sv

# Every group of targets must fail in the bad case, and the missing fast
# corner of the top must fail as unread.
measure-targets-bad:
	@mkdir -p $(MEASURE)
	@if $(PYTHON) scripts/measure_targets.py --tile $(MEASURE_BAD)/render_tile.slow $(MEASURE_BAD)/render_tile.fast \
	  --top $(MEASURE_BAD)/render_top.slow $(MEASURE_BAD)/render_top.fast \
	  --tile-netlist $(MEASURE_BAD)/netlist.v --top-netlist $(MEASURE_BAD)/netlist.v \
	  --latency-log $(MEASURE_BAD)/bench.log --package rtl/render_pkg.sv > $(MEASURE)/bad.log 2>&1; then \
	  cat $(MEASURE)/bad.log; echo "measure-targets-bad: the bad case passed"; exit 1; fi
	@for target in "^utilization" "^widest channel" "^outline aspect" "^long side south" \
	  "^SLVT share.*render_tile" "^SLVT share.*render_top" "^clock tree, fast.*not read" "^latency"; do \
	  grep "$$target" $(MEASURE)/bad.log | grep -q 'FAIL$$' \
	  || { cat $(MEASURE)/bad.log; echo "measure-targets-bad: no failure of '$$target'"; exit 1; }; \
	done
	@echo "measure-targets-bad: the bad case fails as expected ($$(grep -c 'FAIL$$' $(MEASURE)/bad.log) failures)"

# =============================================================================
# Top cells by unit
# =============================================================================

# doc/top_cells.rst is written from the top's synthesized netlist, which is
# read but not rebuilt. The spare cells, which the layout adds, are taken by
# name from the top's routed netlist into a row of their own. UNIT_CELLS_RUN
# names the run that laid it out.
UNIT_CELLS          := $(CHECKS)/unit_cells
UNIT_CELLS_BAD      := tests/cases/unit_cells_bad
UNIT_CELLS_RUN      ?= $(RUN)
UNIT_CELLS_NETLIST  ?= $(BUILD)/synth/render_top/render_top.v
UNIT_CELLS_RECORD   ?= $(BUILD)/synth/render_top/render_top.registers.tsv
UNIT_CELLS_SPARES   ?= $(LEVEL_DIR_render_top)/final.v

.PHONY: unit-cells unit-cells-bad
unit-cells:
	@$(PYTHON) scripts/unit_cells.py --netlist $(UNIT_CELLS_NETLIST) --registers $(UNIT_CELLS_RECORD) \
	  --spares $(UNIT_CELLS_SPARES) $(addprefix --lib ,$(LIBS_SLOW) $(render_top_LIBS_SLOW)) \
	  --run "$(UNIT_CELLS_RUN)" --out doc/top_cells.rst

# The bad netlist has a register of no unit, one missing from the record, a
# net with two drivers and a loop. A statement that is not read and a
# missing netlist must stop the count too.
unit-cells-bad:
	@mkdir -p $(UNIT_CELLS)
	@for netlist in netlist unparsed missing; do \
	  if $(PYTHON) scripts/unit_cells.py --netlist $(UNIT_CELLS_BAD)/$$netlist.v \
	    --registers $(UNIT_CELLS_BAD)/registers.tsv --lib $(UNIT_CELLS_BAD)/cells.lib --run bad \
	    > $(UNIT_CELLS)/$$netlist.log 2>&1; then \
	    cat $(UNIT_CELLS)/$$netlist.log; echo "unit-cells-bad: $$netlist.v passed"; exit 1; fi; \
	done
	@for fault in "^FAIL u_spare.flag.* matches 0 units" "^FAIL register u_output_registers.* not kept" \
	  "^FAIL register g_port.0..u_raster.last .* not in the netlist" "^FAIL net _5_ has two drivers" \
	  "^FAIL combinational loop through 2 cells"; do \
	  grep -q "$$fault" $(UNIT_CELLS)/netlist.log \
	  || { cat $(UNIT_CELLS)/netlist.log; echo "unit-cells-bad: no line '$$fault'"; exit 1; }; \
	done
	@grep -q "unparsed.v:15: unparsed statement assign" $(UNIT_CELLS)/unparsed.log \
	  || { cat $(UNIT_CELLS)/unparsed.log; echo "unit-cells-bad: the assignment was read"; exit 1; }
	@grep -q "cannot read .*missing.v" $(UNIT_CELLS)/missing.log \
	  || { cat $(UNIT_CELLS)/missing.log; echo "unit-cells-bad: the missing netlist was not reported"; exit 1; }
	@echo "unit-cells-bad: the bad case fails as expected ($$(grep -c '^FAIL' $(UNIT_CELLS)/netlist.log) faults, an unread statement, a missing netlist)"
