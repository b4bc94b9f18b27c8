# =============================================================================
# gating.mk : register enables checked against release 1.1
# =============================================================================

PYTHON         ?= python3
GATING         := $(BUILD)/gating
GATING_TIMEOUT ?= 900
GATING_ARGS     = --timeout $(GATING_TIMEOUT) --threads $(THREADS)

# =============================================================================
# Proofs and co-simulations
# =============================================================================

# Each job ends in PASS, or the target fails (scripts/gating_proofs.py)
.PHONY: gating-proofs gating-proofs-bad
gating-proofs:
	@mkdir -p $(GATING)
	$(PYTHON) scripts/gating_proofs.py --build $(GATING)/release $(GATING_ARGS) 2>&1 | tee $(GATING)/release.log

# =============================================================================
# Planted faults
# =============================================================================

# Each fault must end in a counterexample or a failed assertion in every job
# listed for it. An error, a timeout or an undecided proof is a miss.
GATING_FAULT_JOBS_gating_circle_term     := evaluator_equivalence evaluator_cosimulation
GATING_FAULT_JOBS_gating_y_operand_slot  := evaluator_equivalence evaluator_cosimulation
GATING_FAULT_JOBS_gating_sweep_edge_kind := evaluator_equivalence evaluator_cosimulation
GATING_FAULT_JOBS_gating_slot_address    := table_bus_independence tile_equivalence
GATING_FAULT_JOBS_gating_tile_bus_late   := tile_equivalence
GATING_FAULT_JOBS_gating_feed_tile_bus   := tile_feed_equivalence
GATING_FAULT_JOBS_gating_gamut_result    := gamut_equivalence

GATING_FAULTS := $(basename $(notdir $(wildcard tests/cases/faults/gating_*.patch)))

.PHONY: $(addprefix gating-fault-,$(GATING_FAULTS))
$(addprefix gating-fault-,$(GATING_FAULTS)): gating-fault-%:
	@mkdir -p $(GATING)/faults
	@test -n "$(GATING_FAULT_JOBS_$*)" || { echo "gating-proofs-bad: no job is listed for $*"; exit 1; }
	$(PYTHON) scripts/gating_proofs.py --build $(GATING)/faults/$* $(GATING_ARGS) \
	  --patch tests/cases/faults/$*.patch --expect-fail --only $(GATING_FAULT_JOBS_$*) \
	  > $(GATING)/faults/$*.log 2>&1 || { cat $(GATING)/faults/$*.log; exit 1; }
	@tail -1 $(GATING)/faults/$*.log

gating-proofs-bad: $(addprefix gating-fault-,$(GATING_FAULTS))
	@echo "gating-proofs-bad: all $(words $(GATING_FAULTS)) planted faults are caught"
