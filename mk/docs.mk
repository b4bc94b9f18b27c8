# =============================================================================
# docs.mk : reStructuredText checks of the documents
# =============================================================================

PYTHON  ?= python3
RST_BAD := tests/cases/rst_bad/malformed_table.rst

.PHONY: check-rst check-rst-bad

# Every committed document except the bad cases, which must fail
check-rst:
	@documents=$$(git ls-files -- '*.rst' ':(exclude)tests/cases/*') \
	  || { echo "check-rst: git cannot list the documents"; exit 1; }; \
	[ -n "$$documents" ] || { echo "check-rst: no documents listed"; exit 1; }; \
	$(PYTHON) scripts/check_rst.py $$documents

check-rst-bad:
	@output=$$($(PYTHON) scripts/check_rst.py $(RST_BAD) 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "check-rst-bad: the bad case passed"; exit 1; fi; \
	grep -q "^$(RST_BAD):[0-9]*: ERROR: Malformed table" <<< "$$output" \
	  || { echo "check-rst-bad: no malformed table reported"; exit 1; }; \
	echo "check-rst-bad: the bad case fails as expected"
