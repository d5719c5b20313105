# Release 1.3 sources: the release 1.2 sources with the patches of eco/metalfix/ applied to a copy

METALFIX_DIR := build/metalfix
METALFIX_SRC := $(METALFIX_DIR)/src
METALFIX_PATCHES := $(TAPEOUT_PATCHES) $(wildcard eco/metalfix/rtl.patch eco/metalfix/tb.patch)

.PHONY: metalfix-src

metalfix-src: $(METALFIX_SRC)/applied

$(METALFIX_DIR)/src.hash: FORCE
	@$(STAMP) $@ $(METALFIX_PATCHES) $(ECO_BASE)

# copy the frozen files and apply each patch in order
$(METALFIX_SRC)/applied: $(METALFIX_DIR)/src.hash
	rm -rf $(METALFIX_SRC)
	mkdir -p $(METALFIX_SRC)
	cp -r rtl tb model constraints $(METALFIX_SRC)/
	@for patch in $(METALFIX_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(METALFIX_SRC) < $$patch || exit 1; \
	done
	touch $@

# Release 1.3 bench: the patched RTL and bench, with the bench's SRAM models. The runs of 1.3 lie in
# their own folder beside those of 1.1 and 1.2, and the 1.0 run registers stays out as before.

METALFIX_SUITE := metalfix
METALFIX_SRAM_MODELS = $(METALFIX_SRC)/tb/sram_1p512x64_model.sv $(METALFIX_SRC)/tb/sram_2p512x32_model.sv
METALFIX_SUITES := $(ECO_SUITE) $(TAPEOUT_SUITE) $(METALFIX_SUITE)
METALFIX_BENCH_DIR := $(METALFIX_DIR)/bench
METALFIX_BENCH_FILES := $(METALFIX_BENCH_DIR)/files.f
METALFIX_BENCH_BINARY := $(METALFIX_BENCH_DIR)/obj/V$(BENCH_TOP)
METALFIX_FOUR_STATE_DIR := $(METALFIX_DIR)/four-state
METALFIX_ENGINES2_DIR := $(METALFIX_DIR)/engines2
METALFIX_ENGINES2_FILES := $(METALFIX_ENGINES2_DIR)/files.f
METALFIX_RUNS_DIR := $(METALFIX_DIR)/runs

# The 1.2 run tapeout/registers reads REVISION as 0x12, and release 1.3 reads 0x13. It stays in as a
# listed miss: it runs apart, and passes only by failing at those reads and nowhere else.
METALFIX_MISS := $(TAPEOUT_SUITE)/registers
METALFIX_MISS_RUN := registers
METALFIX_MISS_CHECK = $(PYTHON) scripts/check_listed_miss.py --offset 050 --gave 00000013 --expected 00000012

.PHONY: metalfix-bench metalfix-bench-four-state metalfix-bench-engines2 metalfix-cases-check metalfix-coverage

# Write the file list of the patched copy with absolute paths, the SRAM models in place of the kit's
$(METALFIX_BENCH_FILES): $(METALFIX_SRC)/applied
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	@for f in $(METALFIX_SRAM_MODELS) $(ECO_CELL_MODELS); do \
	  test -f $$f || { echo "missing model $$f"; exit 1; }; echo "-v $$(readlink -f $$f)"; done > $@.new
	@sed -e '/^[[:space:]]*$$/d' -e 's#^\([^-+/]\)#$(abspath $(METALFIX_SRC))/\1#' \
		$(METALFIX_SRC)/rtl/files.f $(METALFIX_SRC)/tb/files.f >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same with the top that sets two engines
$(METALFIX_ENGINES2_FILES): $(METALFIX_BENCH_FILES)
	@mkdir -p $(@D)
	@{ cat $<; echo "$(abspath $(METALFIX_SRC))/tb/two_engines_tb.sv"; } > $@

$(METALFIX_BENCH_BINARY): $(METALFIX_BENCH_FILES) $(METALFIX_SRC)/applied
	@echo "building the release 1.3 bench into $(METALFIX_BENCH_DIR)"
	@verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --timescale $(BENCH_TIMESCALE) \
		$(BENCH_DEFINES) --top-module $(BENCH_TOP) --Mdir $(METALFIX_BENCH_DIR)/obj \
		-f $(METALFIX_BENCH_FILES) > $(METALFIX_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(METALFIX_BENCH_DIR)/build.log; echo "bench build failed, log $(METALFIX_BENCH_DIR)/build.log"; exit 1; }
	@echo "built, warnings: $$(grep -c '^%Warning' $(METALFIX_BENCH_DIR)/build.log)"

# Every run in Verilator: those of release 1.0, and the suites of 1.1, 1.2 and 1.3
metalfix-bench: $(METALFIX_BENCH_BINARY)
	@echo "release 1.0 runs"
	@status=0; \
	$(METALFIX_SRC)/tb/run_tests.sh $(METALFIX_BENCH_DIR)/logs . "$(ECO_TESTS)" $(abspath $(METALFIX_BENCH_BINARY)) \
		|| status=1; \
	for suite in $(METALFIX_SUITES); do \
	  echo "$$suite runs"; \
	  skip=$$(test "$$suite" = "$(TAPEOUT_SUITE)" && echo $(METALFIX_MISS_RUN)); \
	  $(METALFIX_SRC)/tb/run_tests.sh $(METALFIX_BENCH_DIR)/logs/$$suite . \
		"$$(cd tests/cases/$$suite && ls -d */ | tr -d / | grep -vx "$$skip" | tr '\n' ' ')" \
		$(abspath $(METALFIX_BENCH_BINARY)) +suite=$$suite || status=1; \
	done; \
	echo "listed miss: $(METALFIX_MISS)"; \
	$(METALFIX_SRC)/tb/run_tests.sh $(METALFIX_BENCH_DIR)/logs/miss . "$(METALFIX_MISS_RUN)" \
		$(abspath $(METALFIX_BENCH_BINARY)) +suite=$(TAPEOUT_SUITE) > /dev/null; \
	$(METALFIX_MISS_CHECK) $(METALFIX_BENCH_DIR)/logs/miss/$(METALFIX_MISS_RUN).log || status=1; \
	exit $$status

# One run of the release 1.3 suite in Verilator, such as METALFIX_TEST=result_reset
METALFIX_TEST ?= result_reset

.PHONY: metalfix-bench-one

metalfix-bench-one: $(METALFIX_BENCH_BINARY)
	@$(METALFIX_SRC)/tb/run_tests.sh $(METALFIX_BENCH_DIR)/logs/$(METALFIX_SUITE) . "$(METALFIX_TEST)" \
		$(abspath $(METALFIX_BENCH_BINARY)) +suite=$(METALFIX_SUITE) \
		|| { grep -m 5 "^ERROR\|core resets:" $(METALFIX_BENCH_DIR)/logs/$(METALFIX_SUITE)/$(METALFIX_TEST).log; exit 1; }

# Every run in the simulator, four-state. Its target passes no plusargs, so each suite's runs start
# in a folder whose tests/cases is that suite's.
metalfix-bench-four-state: $(METALFIX_BENCH_FILES)
	@for suite in $(METALFIX_SUITES); do \
	  mkdir -p $(METALFIX_RUNS_DIR)/$$suite/tests; \
	  ln -sfn $(abspath tests/cases)/$$suite $(METALFIX_RUNS_DIR)/$$suite/tests/cases; \
	done
	@status=0; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(METALFIX_BENCH_FILES) \
		FOUR_STATE_DIR=$(METALFIX_FOUR_STATE_DIR) TESTS="$(ECO_TESTS)" BENCH_RUN_DIR=. || status=1; \
	for suite in $(METALFIX_SUITES); do \
	  skip=$$(test "$$suite" = "$(TAPEOUT_SUITE)" && echo $(METALFIX_MISS_RUN)); \
	  $(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(METALFIX_BENCH_FILES) \
		FOUR_STATE_DIR=$(METALFIX_FOUR_STATE_DIR)/$$suite \
		TESTS="$$(cd tests/cases/$$suite && ls -d */ | tr -d / | grep -vx "$$skip" | tr '\n' ' ')" \
		BENCH_RUN_DIR=$(METALFIX_RUNS_DIR)/$$suite || status=1; \
	done; \
	echo "listed miss: $(METALFIX_MISS)"; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(METALFIX_BENCH_FILES) \
		FOUR_STATE_DIR=$(METALFIX_FOUR_STATE_DIR)/miss TESTS="$(METALFIX_MISS_RUN)" \
		BENCH_RUN_DIR=$(METALFIX_RUNS_DIR)/$(TAPEOUT_SUITE) > /dev/null; \
	$(METALFIX_MISS_CHECK) $(METALFIX_FOUR_STATE_DIR)/miss/logs/$(METALFIX_MISS_RUN).log || status=1; \
	exit $$status

# Every run four-state at two engines, on vectors that the patched model writes for two engines
metalfix-bench-engines2: $(METALFIX_ENGINES2_FILES)
	@echo "writing the cases for two engines into $(METALFIX_ENGINES2_DIR)/cases"
	@rm -rf $(METALFIX_ENGINES2_DIR)/cases
	@$(PYTHON) -B $(METALFIX_SRC)/model/cases.py --engines 2 --out $(METALFIX_ENGINES2_DIR)/cases \
		> $(METALFIX_ENGINES2_DIR)/cases.log 2>&1 || { tail -n 20 $(METALFIX_ENGINES2_DIR)/cases.log; exit 1; }
	@mkdir -p $(METALFIX_RUNS_DIR)/engines2/tests
	@ln -sfn $(abspath $(METALFIX_ENGINES2_DIR)/cases) $(METALFIX_RUNS_DIR)/engines2/tests/cases
	@for suite in $(METALFIX_SUITES); do \
	  mkdir -p $(METALFIX_RUNS_DIR)/engines2-$$suite/tests; \
	  ln -sfn $(abspath $(METALFIX_ENGINES2_DIR)/cases)/$$suite $(METALFIX_RUNS_DIR)/engines2-$$suite/tests/cases; \
	done
	@status=0; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(METALFIX_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$(METALFIX_ENGINES2_DIR) TESTS="$(ECO_TESTS)" \
		BENCH_RUN_DIR=$(METALFIX_RUNS_DIR)/engines2 || status=1; \
	for suite in $(METALFIX_SUITES); do \
	  $(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(METALFIX_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$(METALFIX_ENGINES2_DIR)/$$suite \
		TESTS="$$(cd $(METALFIX_ENGINES2_DIR)/cases/$$suite && ls -d */ | tr -d / | tr '\n' ' ')" \
		BENCH_RUN_DIR=$(METALFIX_RUNS_DIR)/engines2-$$suite || status=1; \
	done; \
	exit $$status

# Regenerate every vector with the release 1.3 model, four cases at a time, and compare. The 1.2 run
# tapeout/registers reads REVISION as 0x12, where the 1.3 model gives 0x13, so it is compared
# apart: its stimulus and expectation must be equal, and its operations may differ only in those
# reads. metalfix/registers carries its checks with 0x13.
METALFIX_LEFT_OUT := $(TAPEOUT_SUITE)/registers

metalfix-cases-check: $(METALFIX_SRC)/applied
	@set -e -o pipefail; \
	scratch=$$(mktemp -d); \
	trap 'rm -rf "$$scratch"' EXIT; \
	names=$$(cd $(METALFIX_SRC)/model && $(PYTHON) -B -c 'import cases; print(" ".join(cases.CASES))'); \
	echo "writing $$(echo $$names | wc -w) cases with the release 1.3 model"; \
	mkdir -p "$$scratch/logs"; \
	echo $$names | tr ' ' '\n' | xargs -P $(ECO_JOBS) -I {} sh -c \
		'log="$$1/logs/$$(echo "$$0" | tr / -).log"; \
		 $(PYTHON) -B $(METALFIX_SRC)/model/cases.py --out "$$1/model" "$$0" > "$$log" 2>&1 \
		 || { tail -n 20 "$$log"; echo "case $$0 failed"; exit 255; }' {} "$$scratch"; \
	left=$(METALFIX_LEFT_OUT); \
	echo "comparing $$left apart: only its REVISION reads may differ"; \
	cmp tests/cases/$$left/stim.hex "$$scratch/model/$$left/stim.hex"; \
	cmp tests/cases/$$left/expect.hex "$$scratch/model/$$left/expect.hex"; \
	test "$$(ls tests/cases/$$left)" = "$$(ls "$$scratch/model/$$left")" \
		|| { echo "$$left holds other files than the model writes"; exit 1; }; \
	paste -d '|' tests/cases/$$left/ahb.hex "$$scratch/model/$$left/ahb.hex" | awk -F '|' ' \
		$$1 == $$2 { next } \
		{ kind = substr($$1, 9, 2) } \
		(kind == "02" || kind == "82") && substr($$1, 14, 3) == "050" && substr($$1, 17, 8) == "00000012" \
			&& substr($$2, 17, 8) == "00000013" && substr($$1, 1, 16) == substr($$2, 1, 16) \
			&& substr($$1, 25) == substr($$2, 25) { revision++; next } \
		{ other++; print "  line " NR ": " $$1 " against " $$2 } \
		END { printf "%d REVISION reads of 0x12 against 0x13, %d other differences\n", revision, other; \
		      exit (other > 0 || revision == 0) }'; \
	echo "comparing every other run of tests/cases with the release 1.3 model"; \
	cp -r tests/cases "$$scratch/committed"; \
	rm -rf "$$scratch/committed/$$left" "$$scratch/model/$$left"; \
	diff -r -q "$$scratch/model" "$$scratch/committed"; \
	echo "tests/cases matches the release 1.3 model, $$left apart from its REVISION reads"

# Line and branch coverage of the register slave, the revision bits and the self-test's ports,
# over every run or over METALFIX_COVERAGE_RUNS (names of coverage files, such as
# metalfix-registers)
METALFIX_COVERAGE_DIR := $(METALFIX_DIR)/coverage
METALFIX_COVERAGE_BINARY := $(METALFIX_COVERAGE_DIR)/obj/V$(BENCH_TOP)
METALFIX_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit adr_selftest_port
METALFIX_COVERAGE_RUNS ?=

$(METALFIX_COVERAGE_BINARY): $(METALFIX_BENCH_FILES) $(METALFIX_SRC)/applied
	@echo "building the bench with coverage into $(METALFIX_COVERAGE_DIR)"
	@mkdir -p $(METALFIX_COVERAGE_DIR)
	@verilator --binary --timing --coverage-line -j $(ECO_JOBS) -Wno-fatal \
		--timescale $(BENCH_TIMESCALE) $(BENCH_DEFINES) --top-module $(BENCH_TOP) \
		--Mdir $(METALFIX_COVERAGE_DIR)/obj -f $(METALFIX_BENCH_FILES) > $(METALFIX_COVERAGE_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(METALFIX_COVERAGE_DIR)/build.log; echo "build failed, log $(METALFIX_COVERAGE_DIR)/build.log"; exit 1; }

# Run each test alone, so that each writes its own coverage file. A failed run still counts
# towards the report, and fails the target after it.
metalfix-coverage: $(METALFIX_COVERAGE_BINARY)
	@rm -rf $(METALFIX_COVERAGE_DIR)/data $(METALFIX_COVERAGE_DIR)/logs
	@mkdir -p $(METALFIX_COVERAGE_DIR)/data
	@status=0; \
	for test in $(ECO_TESTS); do \
	  $(METALFIX_SRC)/tb/run_tests.sh $(METALFIX_COVERAGE_DIR)/logs . "$$test" $(abspath $(METALFIX_COVERAGE_BINARY)) \
		+verilator+coverage+file+$(abspath $(METALFIX_COVERAGE_DIR))/data/$$test.dat > $(METALFIX_COVERAGE_DIR)/run.log \
		|| status=1; \
	  head -n 1 $(METALFIX_COVERAGE_DIR)/run.log; \
	done; \
	for suite in $(METALFIX_SUITES); do \
	  for test in $$(cd tests/cases/$$suite && ls -d */ | tr -d /); do \
	    $(METALFIX_SRC)/tb/run_tests.sh $(METALFIX_COVERAGE_DIR)/logs/$$suite . "$$test" \
		$(abspath $(METALFIX_COVERAGE_BINARY)) +suite=$$suite \
		+verilator+coverage+file+$(abspath $(METALFIX_COVERAGE_DIR))/data/$$suite-$$test.dat \
		> $(METALFIX_COVERAGE_DIR)/run.log || { test "$$suite/$$test" = "$(METALFIX_MISS)" || status=1; }; \
	    head -n 1 $(METALFIX_COVERAGE_DIR)/run.log; \
	  done; \
	done; \
	$(METALFIX_MISS_CHECK) $(METALFIX_COVERAGE_DIR)/logs/$(METALFIX_MISS).log || status=1; \
	$(PYTHON) -B $(METALFIX_SRC)/tb/unit_coverage.py --data $(METALFIX_COVERAGE_DIR)/data \
		--units "$(METALFIX_COVERAGE_UNITS)" --sources $(METALFIX_SRC)/rtl \
		$(if $(METALFIX_COVERAGE_RUNS),--runs "$(METALFIX_COVERAGE_RUNS)") --table $(METALFIX_COVERAGE_DIR)/coverage.txt \
		|| status=1; \
	test $$status -eq 0 || { echo "a coverage run or the report failed"; exit 1; }
