# Release 1.2 sources: the release 1.0 files with the patches of release 1.1 and then those of
# eco/tapeout/ applied to a copy

TAPEOUT_DIR := build/tapeout
TAPEOUT_PATCHES := $(ECO_PATCHES) $(wildcard eco/tapeout/rtl.patch eco/tapeout/tb.patch)

$(call RELEASE_SOURCES,TAPEOUT_,tapeout)

# Release 1.2 bench: the patched RTL and bench, with the bench's SRAM models. The tape-out runs lie
# in their own folder beside the self-test's, and the 1.0 run registers stays out as in release 1.1.

TAPEOUT_SUITE := tapeout
TAPEOUT_SUITE_TESTS := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/$(TAPEOUT_SUITE)/*/stim.hex)))))
TAPEOUT_SRAM_MODELS = $(TAPEOUT_SRC)/tb/sram_1p512x64_model.sv $(TAPEOUT_SRC)/tb/sram_2p512x32_model.sv
TAPEOUT_BENCH_DIR := $(TAPEOUT_DIR)/bench
TAPEOUT_BENCH_FILES := $(TAPEOUT_BENCH_DIR)/files.f
TAPEOUT_BENCH_BINARY := $(TAPEOUT_BENCH_DIR)/obj/V$(BENCH_TOP)
TAPEOUT_FOUR_STATE_DIR := $(TAPEOUT_DIR)/four-state
TAPEOUT_ENGINES2_DIR := $(TAPEOUT_DIR)/engines2
TAPEOUT_ENGINES2_FILES := $(TAPEOUT_ENGINES2_DIR)/files.f
TAPEOUT_RUNS_DIR := $(TAPEOUT_DIR)/runs

.PHONY: tapeout-bench tapeout-bench-four-state tapeout-bench-engines2 tapeout-cases-check tapeout-coverage

# Write the file list of the patched copy with absolute paths, the SRAM models in place of the kit's
$(TAPEOUT_BENCH_FILES): $(TAPEOUT_SRC)/applied
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	@for f in $(TAPEOUT_SRAM_MODELS) $(ECO_CELL_MODELS); do \
	  test -f $$f || { echo "missing model $$f"; exit 1; }; echo "-v $$(readlink -f $$f)"; done > $@.new
	@sed -e '/^[[:space:]]*$$/d' -e 's#^\([^-+/]\)#$(abspath $(TAPEOUT_SRC))/\1#' \
		$(TAPEOUT_SRC)/rtl/files.f $(TAPEOUT_SRC)/tb/files.f >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same with the top that sets two engines
$(TAPEOUT_ENGINES2_FILES): $(TAPEOUT_BENCH_FILES)
	@mkdir -p $(@D)
	@{ cat $<; echo "$(abspath $(TAPEOUT_SRC))/tb/two_engines_tb.sv"; } > $@

$(TAPEOUT_BENCH_BINARY): $(TAPEOUT_BENCH_FILES) $(TAPEOUT_SRC)/applied
	@echo "building the release 1.2 bench into $(TAPEOUT_BENCH_DIR)"
	@verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --timescale $(BENCH_TIMESCALE) \
		$(BENCH_DEFINES) --top-module $(BENCH_TOP) --Mdir $(TAPEOUT_BENCH_DIR)/obj \
		-f $(TAPEOUT_BENCH_FILES) > $(TAPEOUT_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(TAPEOUT_BENCH_DIR)/build.log; echo "bench build failed, log $(TAPEOUT_BENCH_DIR)/build.log"; exit 1; }
	@echo "built, warnings: $$(grep -c '^%Warning' $(TAPEOUT_BENCH_DIR)/build.log)"

# Every run in Verilator: those of release 1.0, the self-test's and the tape-out's
tapeout-bench: $(TAPEOUT_BENCH_BINARY)
	@echo "release 1.0 runs"
	@status=0; \
	$(TAPEOUT_SRC)/tb/run_tests.sh $(TAPEOUT_BENCH_DIR)/logs . "$(ECO_TESTS)" $(abspath $(TAPEOUT_BENCH_BINARY)) \
		|| status=1; \
	echo "self-test runs"; \
	$(TAPEOUT_SRC)/tb/run_tests.sh $(TAPEOUT_BENCH_DIR)/logs/$(ECO_SUITE) . "$(ECO_SUITE_TESTS)" \
		$(abspath $(TAPEOUT_BENCH_BINARY)) +suite=$(ECO_SUITE) || status=1; \
	echo "tape-out runs"; \
	$(TAPEOUT_SRC)/tb/run_tests.sh $(TAPEOUT_BENCH_DIR)/logs/$(TAPEOUT_SUITE) . "$(TAPEOUT_SUITE_TESTS)" \
		$(abspath $(TAPEOUT_BENCH_BINARY)) +suite=$(TAPEOUT_SUITE) || status=1; \
	exit $$status

# Every run in the simulator, four-state. Its target passes no plusargs, so each suite's runs start
# in a folder whose tests/cases is that suite's.
tapeout-bench-four-state: $(TAPEOUT_BENCH_FILES)
	@for suite in $(ECO_SUITE) $(TAPEOUT_SUITE); do \
	  mkdir -p $(TAPEOUT_RUNS_DIR)/$$suite/tests; \
	  ln -sfn $(abspath tests/cases)/$$suite $(TAPEOUT_RUNS_DIR)/$$suite/tests/cases; \
	done
	@status=0; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(TAPEOUT_BENCH_FILES) \
		FOUR_STATE_DIR=$(TAPEOUT_FOUR_STATE_DIR) TESTS="$(ECO_TESTS)" BENCH_RUN_DIR=. || status=1; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(TAPEOUT_BENCH_FILES) \
		FOUR_STATE_DIR=$(TAPEOUT_FOUR_STATE_DIR)/$(ECO_SUITE) TESTS="$(ECO_SUITE_TESTS)" \
		BENCH_RUN_DIR=$(TAPEOUT_RUNS_DIR)/$(ECO_SUITE) || status=1; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(TAPEOUT_BENCH_FILES) \
		FOUR_STATE_DIR=$(TAPEOUT_FOUR_STATE_DIR)/$(TAPEOUT_SUITE) TESTS="$(TAPEOUT_SUITE_TESTS)" \
		BENCH_RUN_DIR=$(TAPEOUT_RUNS_DIR)/$(TAPEOUT_SUITE) || status=1; \
	exit $$status

# Every run four-state at two engines, on vectors that the patched model writes for two engines
tapeout-bench-engines2: $(TAPEOUT_ENGINES2_FILES)
	@echo "writing the cases for two engines into $(TAPEOUT_ENGINES2_DIR)/cases"
	@rm -rf $(TAPEOUT_ENGINES2_DIR)/cases
	@$(PYTHON) -B $(TAPEOUT_SRC)/model/cases.py --engines 2 --out $(TAPEOUT_ENGINES2_DIR)/cases \
		> $(TAPEOUT_ENGINES2_DIR)/cases.log 2>&1 || { tail -n 20 $(TAPEOUT_ENGINES2_DIR)/cases.log; exit 1; }
	@mkdir -p $(TAPEOUT_RUNS_DIR)/engines2/tests
	@ln -sfn $(abspath $(TAPEOUT_ENGINES2_DIR)/cases) $(TAPEOUT_RUNS_DIR)/engines2/tests/cases
	@for suite in $(ECO_SUITE) $(TAPEOUT_SUITE); do \
	  mkdir -p $(TAPEOUT_RUNS_DIR)/engines2-$$suite/tests; \
	  ln -sfn $(abspath $(TAPEOUT_ENGINES2_DIR)/cases)/$$suite $(TAPEOUT_RUNS_DIR)/engines2-$$suite/tests/cases; \
	done
	@status=0; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(TAPEOUT_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$(TAPEOUT_ENGINES2_DIR) TESTS="$(ECO_TESTS)" \
		BENCH_RUN_DIR=$(TAPEOUT_RUNS_DIR)/engines2 || status=1; \
	for suite in $(ECO_SUITE) $(TAPEOUT_SUITE); do \
	  $(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(TAPEOUT_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$(TAPEOUT_ENGINES2_DIR)/$$suite \
		TESTS="$$(cd $(TAPEOUT_ENGINES2_DIR)/cases/$$suite && ls -d */ | tr -d / | tr '\n' ' ')" \
		BENCH_RUN_DIR=$(TAPEOUT_RUNS_DIR)/engines2-$$suite || status=1; \
	done; \
	exit $$status

# Regenerate every vector with the release 1.2 model, those of releases 1.0 and 1.1 included, and
# compare. The folders of later suites, which this model cannot write, are named and left out.
TAPEOUT_LATER_SUITES := metalfix lowpower period-8ns release-3.1

tapeout-cases-check: $(TAPEOUT_SRC)/applied
	@set -e; \
	scratch=$$(mktemp -d); \
	trap 'rm -rf "$$scratch"' EXIT; \
	$(PYTHON) -B $(TAPEOUT_SRC)/model/cases.py --out "$$scratch"; \
	echo "comparing tests/cases with the release 1.2 model, without the later suites: $(TAPEOUT_LATER_SUITES)"; \
	diff -r -q $(addprefix -x ,$(TAPEOUT_LATER_SUITES)) "$$scratch" tests/cases; \
	echo "tests/cases matches the release 1.2 model"

# Line and branch coverage of the register slave and the revision bits, over every run or over
# TAPEOUT_COVERAGE_RUNS (names of coverage files, such as workload or tapeout-registers)
TAPEOUT_COVERAGE_DIR := $(TAPEOUT_DIR)/coverage
TAPEOUT_COVERAGE_BINARY := $(TAPEOUT_COVERAGE_DIR)/obj/V$(BENCH_TOP)
TAPEOUT_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit
TAPEOUT_COVERAGE_RUNS ?=

$(TAPEOUT_COVERAGE_BINARY): $(TAPEOUT_BENCH_FILES) $(TAPEOUT_SRC)/applied
	@echo "building the bench with coverage into $(TAPEOUT_COVERAGE_DIR)"
	@mkdir -p $(TAPEOUT_COVERAGE_DIR)
	@verilator --binary --timing --coverage-line -j $(ECO_JOBS) -Wno-fatal \
		--timescale $(BENCH_TIMESCALE) $(BENCH_DEFINES) --top-module $(BENCH_TOP) \
		--Mdir $(TAPEOUT_COVERAGE_DIR)/obj -f $(TAPEOUT_BENCH_FILES) > $(TAPEOUT_COVERAGE_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(TAPEOUT_COVERAGE_DIR)/build.log; echo "build failed, log $(TAPEOUT_COVERAGE_DIR)/build.log"; exit 1; }

# Run each test alone, so that each writes its own coverage file. A failed run still counts
# towards the report, and fails the target after it.
tapeout-coverage: $(TAPEOUT_COVERAGE_BINARY)
	@rm -rf $(TAPEOUT_COVERAGE_DIR)/data $(TAPEOUT_COVERAGE_DIR)/logs
	@mkdir -p $(TAPEOUT_COVERAGE_DIR)/data
	@status=0; \
	for test in $(ECO_TESTS); do \
	  $(TAPEOUT_SRC)/tb/run_tests.sh $(TAPEOUT_COVERAGE_DIR)/logs . "$$test" $(abspath $(TAPEOUT_COVERAGE_BINARY)) \
		+verilator+coverage+file+$(abspath $(TAPEOUT_COVERAGE_DIR))/data/$$test.dat > $(TAPEOUT_COVERAGE_DIR)/run.log \
		|| status=1; \
	  head -n 1 $(TAPEOUT_COVERAGE_DIR)/run.log; \
	done; \
	for suite in $(ECO_SUITE) $(TAPEOUT_SUITE); do \
	  for test in $$(cd tests/cases/$$suite && ls -d */ | tr -d /); do \
	    $(TAPEOUT_SRC)/tb/run_tests.sh $(TAPEOUT_COVERAGE_DIR)/logs/$$suite . "$$test" \
		$(abspath $(TAPEOUT_COVERAGE_BINARY)) +suite=$$suite \
		+verilator+coverage+file+$(abspath $(TAPEOUT_COVERAGE_DIR))/data/$$suite-$$test.dat \
		> $(TAPEOUT_COVERAGE_DIR)/run.log || status=1; \
	    head -n 1 $(TAPEOUT_COVERAGE_DIR)/run.log; \
	  done; \
	done; \
	$(PYTHON) -B $(TAPEOUT_SRC)/tb/unit_coverage.py --data $(TAPEOUT_COVERAGE_DIR)/data \
		--units "$(TAPEOUT_COVERAGE_UNITS)" --sources $(TAPEOUT_SRC)/rtl \
		$(if $(TAPEOUT_COVERAGE_RUNS),--runs "$(TAPEOUT_COVERAGE_RUNS)") --table $(TAPEOUT_COVERAGE_DIR)/coverage.txt \
		|| status=1; \
	test $$status -eq 0 || { echo "a coverage run or the report failed"; exit 1; }
