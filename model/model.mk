# Reference model and test vectors

CASES_DIR := tests/cases

.PHONY: cases cases-check

cases:
	$(PYTHON) model/cases.py --out $(CASES_DIR)

# Regenerate into a scratch folder and compare, so a stale or hand-edited vector fails.
cases-check:
	@set -e; \
	scratch=$$(mktemp -d); \
	trap 'rm -rf "$$scratch"' EXIT; \
	$(PYTHON) model/cases.py --out "$$scratch"; \
	echo "comparing $(CASES_DIR) with the model"; \
	diff -r -q "$$scratch" $(CASES_DIR); \
	echo "$(CASES_DIR) matches the model"
