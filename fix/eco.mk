# Release 3.1 sources: the release 3.0 sources with the patches of fix/ applied to a copy

FIX_DIR := build/fix
FIX_PATCHES := $(FAST_PATCHES) $(wildcard fix/rtl.patch fix/tb.patch)

$(call RELEASE_SOURCES,FIX_,fix)

# Release 3.1 bench: every run of releases 1.0 to 3.0 and those of 3.1, at a core period of 8.0 ns,
# on vectors that the release 3.1 model writes into their own folder
FIX_CASES := tests/cases/release-3.1
FIX_PERIOD_NS := 8.0
FIX_TEST ?= mends
FIX_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit adr_selftest adr_selftest_port

$(eval $(call RELEASE_BENCH_RULES,FIX,fix,3.1,$(FIX_DIR),$(FIX_SRC),\
	$(ECO_SUITE) $(TAPEOUT_SUITE) $(METALFIX_SUITE) $(LOWPOWER_SUITE) fast fix,,$(FIX_CASES),$(FIX_PERIOD_NS)))

.PHONY: fix-cases

# Write the vectors of release 3.1 with its model, four cases at a time, and put them in place
# only once every case is written
fix-cases: $(FIX_SRC)/applied
	@set -e -o pipefail; \
	scratch=$$(mktemp -d); \
	trap 'rm -rf "$$scratch"' EXIT; \
	names=$$(cd $(FIX_SRC)/model && $(PYTHON) -B -c 'import cases; print(" ".join(cases.CASES))'); \
	echo "writing $$(echo $$names | wc -w) cases with the release 3.1 model"; \
	mkdir -p "$$scratch/logs"; \
	echo $$names | tr ' ' '\n' | xargs -P $(ECO_JOBS) -I {} sh -c \
		'log="$$1/logs/$$(echo "$$0" | tr / -).log"; \
		 $(PYTHON) -B $(FIX_SRC)/model/cases.py --out "$$1/cases" "$$0" > "$$log" 2>&1 \
		 || { tail -n 20 "$$log"; echo "case $$0 failed"; exit 255; }; \
		 grep -h " wrote " "$$log"' {} "$$scratch"; \
	rm -rf $(FIX_CASES); \
	cp -r "$$scratch/cases" $(FIX_CASES); \
	echo "$(FIX_CASES) written"
