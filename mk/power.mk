# =============================================================================
# power.mk : power by class and unit, and flow against sign-off
# =============================================================================

POWER_REPORT := $(CHECKS)/power_report
CORRELATE    := $(CHECKS)/correlate

# =============================================================================
# Power by class, unit and stage
# =============================================================================

# Sign-off's power table of each level split by class, unit and stage, with
# the clock pins of the registers apart (scripts/power_report.py)
POWER_ARGS_render_tile :=
POWER_ARGS_render_top  := --config signoff/render_top.limits.toml \
                          --macro render_tile=$(BUILD)/signoff/render_tile/report.json

.PHONY: power-report-render_tile power-report-render_top power-report power-report-bad
power-report-render_tile power-report-render_top: power-report-%:
	$(PYTHON) scripts/power_report.py --level $* --signoff $(BUILD)/signoff/$* \
	  --netlist $(LEVEL_DIR_$*)/final.v --registers $(BUILD)/synth/$*/$*.registers.tsv \
	  $(POWER_ARGS_$*) --threads $(THREADS) --out $(POWER_REPORT)/$* > $(POWER_REPORT)_$*.log 2>&1 \
	  || { tail -20 $(POWER_REPORT)_$*.log; exit 1; }
	@grep -m1 -i "power_mw" $(POWER_REPORT)_$*.log || true
	@echo "power-report-$*: $(POWER_REPORT)/$*/power_report.rst"

power-report: power-report-render_tile power-report-render_top

# A truncated power table and one whose classes do not add up must fail.
POWER_REPORT_BAD := tests/cases/power_report_bad

power-report-bad:
	@mkdir -p $(POWER_REPORT)
	@for case in truncated altered; do \
	  if $(PYTHON) scripts/power_report.py --level bad --kind tile --signoff $(POWER_REPORT_BAD)/$$case \
	    --netlist $(POWER_REPORT_BAD)/$$case/final.v --registers $(POWER_REPORT_BAD)/$$case/registers.tsv \
	    --out $(POWER_REPORT)/bad_$$case > $(POWER_REPORT)/bad_$$case.log 2>&1; then \
	    cat $(POWER_REPORT)/bad_$$case.log; echo "power-report-bad: the $$case case passed"; exit 1; fi; \
	  grep -m1 "POWER REPORT FAIL" $(POWER_REPORT)/bad_$$case.log \
	    || { tail -5 $(POWER_REPORT)/bad_$$case.log; echo "power-report-bad: $$case failed without a verdict"; exit 1; }; \
	done
	@echo "power-report-bad: both bad cases fail as expected"

# =============================================================================
# Flow against sign-off
# =============================================================================

# Wire capacitance and resistance per layer, per-net ratios, slack and power
# of the layout flow's final extraction against sign-off's
# (scripts/correlate.py). The flow's power comes from its own SPEF on
# sign-off's activity (flow/lib/correlate.tcl).
.PHONY: correlate-render_tile correlate-render_top correlate correlate-bad
correlate-render_tile correlate-render_top: correlate-%:
	@mkdir -p $(CORRELATE)/$*
	@$(call flow_env,$*) FLOW_STAGE=correlate FLOW_BUILD=$(CORRELATE)/$* FLOW_INPUT=$(LEVEL_DIR_$*)/final.odb \
	CORRELATE_SPEF=$(LEVEL_DIR_$*)/final.spef CORRELATE_ACTIVITY=$(BUILD)/signoff/$*/activity/activity.tcl \
	$(call pnr_cmd,flow/lib/correlate.tcl,$(CORRELATE)/$*/correlate.log) > /dev/null \
	|| { tail -20 $(CORRELATE)/$*/correlate.log; exit 1; }
	$(PYTHON) scripts/correlate.py $* $(LEVEL_DIR_$*) $(BUILD)/signoff/$* --rc $(PLATFORM_DIR)/setRC.tcl \
	  --tech-lef $(TECH_LEF) --power $(CORRELATE)/$*/correlate.power --out $(CORRELATE)/$*.txt

correlate: correlate-render_tile correlate-render_top

# A flow SPEF with a line that the reader does not know must fail.
CORRELATE_BAD := tests/cases/correlate_bad

correlate-bad:
	@mkdir -p $(CORRELATE)
	@if $(PYTHON) scripts/correlate.py bad $(CORRELATE_BAD)/flow $(CORRELATE_BAD)/signoff \
	  --rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(TECH_LEF) > $(CORRELATE)/bad.log 2>&1; then \
	  cat $(CORRELATE)/bad.log; echo "correlate-bad: the bad case passed"; exit 1; fi
	@grep -m1 "unparsed line" $(CORRELATE)/bad.log \
	  || { tail -5 $(CORRELATE)/bad.log; echo "correlate-bad: failed without a verdict"; exit 1; }
	@echo "correlate-bad: the bad case fails as expected"
