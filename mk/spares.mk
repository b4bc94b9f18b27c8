# =============================================================================
# spares.mk : spare and decap cells
# =============================================================================

PYTHON    ?= python3
ASAP7_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
DECAP     := $(BUILD)/decap
DECAP_BAD := $(DECAP)/bad

# =============================================================================
# Decap cells
# =============================================================================

# Capacitance, leakage and density of the kit's decap and filler cells, from
# its cell netlists and device models in ngspice (scripts/decap_cells.py)
.PHONY: decap-cells decap-cells-bad
decap-cells:
	@mkdir -p $(DECAP)
	@$(PYTHON) scripts/decap_cells.py --build $(DECAP) --doc doc/decap_cells.rst --kit $(ASAP7_KIT) \
	  --platform $(PLATFORM_DIR) --threads $(THREADS) --run "$(RUN)" > $(DECAP)/decap_cells.log 2>&1 \
	  || { tail -20 $(DECAP)/decap_cells.log; exit 1; }
	@tail -1 $(DECAP)/decap_cells.log

# A missing simulator, a missing cell and model cards that hold no models
# must each stop the measurement.
define decap_bad_case
	@if $(PYTHON) scripts/decap_cells.py --build $(DECAP_BAD)/$(1) --platform $(PLATFORM_DIR) \
	  --flavours R --corners TT --threads 1 $(2) > $(DECAP_BAD)/$(1).log 2>&1; then \
	  cat $(DECAP_BAD)/$(1).log; echo "decap-cells-bad: the $(1) case passed"; exit 1; fi
	@grep -m1 "DECAP CELLS FAIL" $(DECAP_BAD)/$(1).log \
	  || { tail -5 $(DECAP_BAD)/$(1).log; echo "decap-cells-bad: the $(1) case failed without a verdict"; exit 1; }
endef

decap-cells-bad:
	@rm -rf $(DECAP_BAD) && mkdir -p $(DECAP_BAD)/kit/models/ngspice
	@ln -s $(abspath $(ASAP7_KIT))/netlist $(DECAP_BAD)/kit/netlist
	@ln -s $(abspath $(ASAP7_KIT))/models/osdi $(DECAP_BAD)/kit/models/osdi
	@touch $(DECAP_BAD)/kit/models/ngspice/7nm_TT.pm
	$(call decap_bad_case,simulator,--kit $(ASAP7_KIT) --ngspice $(DECAP_BAD)/none/ngspice)
	$(call decap_bad_case,cell,--kit $(ASAP7_KIT) --cells DECAPx1 DECAPx3)
	$(call decap_bad_case,models,--kit $(DECAP_BAD)/kit)
	@echo "decap-cells-bad: every bad case fails as expected"
