# =============================================================================
# frozen.mk : bad case of the frozen table
# =============================================================================

# Not included by the Makefile since release 1.5. It runs at commit afd050c.

PYTHON  ?= python3
SIGNOFF ?= signoff

# One M6 segment of the net from the south-west tile's out_pixel[8] is moved
# by a track in a copy of the changed top, which the top's own frozen table
# must fail. The copy is made at run time because the DEF is 164 MB.
FROZEN_BAD        := $(BUILD)/frozen_bad
FROZEN_BAD_CASE   := tests/cases/frozen_bad
FROZEN_BAD_NET    := _13989_
FROZEN_BAD_LAYER  := M6
FROZEN_START_DEF  := $(LEVEL_DIR_render_top)/final.def

$(FROZEN_BAD)/final.def: $(FROZEN_START_DEF) scripts/frozen_bad_def.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/frozen_bad_def.py --def $< --net $(FROZEN_BAD_NET) --layer $(FROZEN_BAD_LAYER) --out $@

# =============================================================================
# Sign-off on the moved wire
# =============================================================================

.PHONY: frozen-layers-bad
frozen-layers-bad: $(FROZEN_BAD)/final.def
	@if $(SIGNOFF) run $(FROZEN_BAD_CASE)/render_top.toml --only frozen -v \
	  -D bad_def=$(FROZEN_BAD)/final.def \
	  --out $(FROZEN_BAD)/signoff > $(FROZEN_BAD)/signoff.log 2>&1; then \
	  cat $(FROZEN_BAD)/signoff.log; echo "frozen-layers-bad: sign-off passed the moved wire"; exit 1; fi
	@grep -E "^(PASS|FAIL|ERROR) +frozen|^ +(fail|error) |^figures:" $(FROZEN_BAD)/signoff.log
	@grep -q "^figures:.* nets_rerouted=[0-9]" $(FROZEN_BAD)/signoff.log \
	  || { echo "frozen-layers-bad: sign-off gave no frozen figures"; exit 1; }
	@grep -qF -f $(FROZEN_BAD_CASE)/render_top.expect $(FROZEN_BAD)/signoff.log \
	  || { tail -20 $(FROZEN_BAD)/signoff.log; echo "frozen-layers-bad: no line '$$(cat $(FROZEN_BAD_CASE)/render_top.expect)'"; exit 1; }
	@echo "frozen-layers-bad: sign-off fails the moved $(FROZEN_BAD_LAYER) wire as expected"
