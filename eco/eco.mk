# Release 1.1 sources: the release 1.0 files with the patches of eco/ applied to a copy

ECO_DIR := build/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_BASE := $(shell find rtl tb model constraints -type f | sort)

# Sources of a release: the release 1.0 files with the patches of every release up to it applied to a
# copy, as $(call RELEASE_SOURCES,PREFIX,NAME), with PREFIXDIR its build folder and PREFIXPATCHES its
# patches in order. It sets PREFIXSRC, the copy, and the target NAME-src.
define RELEASE_SOURCES_RULES
$(1)SRC := $$($(1)DIR)/src

.PHONY: $(2)-src

$(2)-src: $$($(1)SRC)/applied

$$($(1)DIR)/src.hash: FORCE
	@$$(STAMP) $$@ $$($(1)PATCHES) $$(ECO_BASE)

# copy the frozen files and apply each patch in order
$$($(1)SRC)/applied: $$($(1)DIR)/src.hash
	rm -rf $$($(1)SRC)
	mkdir -p $$($(1)SRC)
	cp -r rtl tb model constraints $$($(1)SRC)/
	@for patch in $$($(1)PATCHES); do \
	  echo "applying $$$$patch"; \
	  patch -s -p1 -d $$($(1)SRC) < $$$$patch || exit 1; \
	done
	touch $$@
endef

RELEASE_SOURCES = $(eval $(call RELEASE_SOURCES_RULES,$(1),$(2)))

$(call RELEASE_SOURCES,ECO_,eco)

# Release 1.1 bench: the patched RTL and bench, with the bench's own SRAM models, which take the
# faults that the self-test's runs plant. The self-test's vectors lie one folder down.

ECO_SUITE := selftest
# The 1.0 run registers expects ERROR at 0x040, where release 1.1 puts SELFTEST, so its release 1.1
# form, selftest/registers, takes its place here: the same case with that read moved to 0x048, and
# with reads and writes of the two new registers.
ECO_TESTS := $(filter-out registers,$(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/*/stim.hex))))))
ECO_SUITE_TESTS := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/$(ECO_SUITE)/*/stim.hex)))))
ECO_SRAM_MODELS = $(ECO_SRC)/tb/sram_1p512x64_model.sv $(ECO_SRC)/tb/sram_2p512x32_model.sv
ECO_CELL_MODELS = $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
ECO_JOBS ?= 4
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_FILES := $(ECO_BENCH_DIR)/files.f
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP)
ECO_FOUR_STATE_DIR := $(ECO_DIR)/four-state
ECO_ENGINES2_DIR := $(ECO_DIR)/engines2
ECO_ENGINES2_FILES := $(ECO_ENGINES2_DIR)/files.f
ECO_RUNS_DIR := $(ECO_DIR)/runs

.PHONY: eco-bench eco-bench-four-state eco-bench-engines2 eco-cases-check eco-coverage eco-macro-models

# Write the file list of the patched copy with absolute paths, the SRAM models in place of the kit's
$(ECO_BENCH_FILES): $(ECO_SRC)/applied
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	@for f in $(ECO_SRAM_MODELS) $(ECO_CELL_MODELS); do \
	  test -f $$f || { echo "missing model $$f"; exit 1; }; echo "-v $$(readlink -f $$f)"; done > $@.new
	@sed -e '/^[[:space:]]*$$/d' -e 's#^\([^-+/]\)#$(abspath $(ECO_SRC))/\1#' \
		$(ECO_SRC)/rtl/files.f $(ECO_SRC)/tb/files.f >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same with the top that sets two engines
$(ECO_ENGINES2_FILES): $(ECO_BENCH_FILES)
	@mkdir -p $(@D)
	@{ cat $<; echo "$(abspath $(ECO_SRC))/tb/two_engines_tb.sv"; } > $@

$(ECO_BENCH_BINARY): $(ECO_BENCH_FILES) $(ECO_SRC)/applied
	@echo "building the release 1.1 bench into $(ECO_BENCH_DIR)"
	@verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --timescale $(BENCH_TIMESCALE) \
		$(BENCH_DEFINES) --top-module $(BENCH_TOP) --Mdir $(ECO_BENCH_DIR)/obj \
		-f $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(ECO_BENCH_DIR)/build.log; echo "bench build failed, log $(ECO_BENCH_DIR)/build.log"; exit 1; }
	@echo "built, warnings: $$(grep -c '^%Warning' $(ECO_BENCH_DIR)/build.log)"

# Every run in Verilator, those of release 1.0 and the self-test's
eco-bench: $(ECO_BENCH_BINARY)
	@echo "release 1.0 runs"
	@status=0; \
	$(ECO_SRC)/tb/run_tests.sh $(ECO_BENCH_DIR)/logs . "$(ECO_TESTS)" $(abspath $(ECO_BENCH_BINARY)) \
		|| status=1; \
	echo "self-test runs"; \
	$(ECO_SRC)/tb/run_tests.sh $(ECO_BENCH_DIR)/logs/$(ECO_SUITE) . "$(ECO_SUITE_TESTS)" \
		$(abspath $(ECO_BENCH_BINARY)) +suite=$(ECO_SUITE) || status=1; \
	exit $$status

# Every run in the simulator, four-state. Its target passes no plusargs, so the self-test's runs
# start in a folder whose tests/cases is the self-test's.
eco-bench-four-state: $(ECO_BENCH_FILES)
	@mkdir -p $(ECO_RUNS_DIR)/$(ECO_SUITE)/tests
	@ln -sfn $(abspath tests/cases/$(ECO_SUITE)) $(ECO_RUNS_DIR)/$(ECO_SUITE)/tests/cases
	@status=0; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(ECO_BENCH_FILES) \
		FOUR_STATE_DIR=$(ECO_FOUR_STATE_DIR) TESTS="$(ECO_TESTS)" BENCH_RUN_DIR=. || status=1; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(ECO_BENCH_FILES) \
		FOUR_STATE_DIR=$(ECO_FOUR_STATE_DIR)/$(ECO_SUITE) TESTS="$(ECO_SUITE_TESTS)" \
		BENCH_RUN_DIR=$(ECO_RUNS_DIR)/$(ECO_SUITE) || status=1; \
	exit $$status

# Every run four-state at two engines, on vectors that the patched model writes for two engines
eco-bench-engines2: $(ECO_ENGINES2_FILES)
	@echo "writing the cases for two engines into $(ECO_ENGINES2_DIR)/cases"
	@rm -rf $(ECO_ENGINES2_DIR)/cases
	@$(PYTHON) $(ECO_SRC)/model/cases.py --engines 2 --out $(ECO_ENGINES2_DIR)/cases \
		> $(ECO_ENGINES2_DIR)/cases.log 2>&1 || { tail -n 20 $(ECO_ENGINES2_DIR)/cases.log; exit 1; }
	@mkdir -p $(ECO_RUNS_DIR)/engines2/tests $(ECO_RUNS_DIR)/engines2-$(ECO_SUITE)/tests
	@ln -sfn $(abspath $(ECO_ENGINES2_DIR)/cases) $(ECO_RUNS_DIR)/engines2/tests/cases
	@ln -sfn $(abspath $(ECO_ENGINES2_DIR)/cases/$(ECO_SUITE)) $(ECO_RUNS_DIR)/engines2-$(ECO_SUITE)/tests/cases
	@status=0; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(ECO_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$(ECO_ENGINES2_DIR) TESTS="$(ECO_TESTS)" \
		BENCH_RUN_DIR=$(ECO_RUNS_DIR)/engines2 || status=1; \
	$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$(ECO_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$(ECO_ENGINES2_DIR)/$(ECO_SUITE) \
		TESTS="$(ECO_SUITE_TESTS)" BENCH_RUN_DIR=$(ECO_RUNS_DIR)/engines2-$(ECO_SUITE) || status=1; \
	exit $$status

# Regenerate every vector with the patched model, those of release 1.0 included, and compare
eco-cases-check: $(ECO_SRC)/applied
	@set -e; \
	scratch=$$(mktemp -d); \
	trap 'rm -rf "$$scratch"' EXIT; \
	$(PYTHON) -B $(ECO_SRC)/model/cases.py --out "$$scratch"; \
	echo "comparing tests/cases with the patched model"; \
	diff -r -q "$$scratch" tests/cases; \
	echo "tests/cases matches the patched model"

# Line and branch coverage of the self-test's units, over every run or over ECO_COVERAGE_RUNS
# (names of coverage files, such as workload or selftest-macros)
ECO_COVERAGE_DIR := $(ECO_DIR)/coverage
ECO_COVERAGE_BINARY := $(ECO_COVERAGE_DIR)/obj/V$(BENCH_TOP)
ECO_COVERAGE_UNITS ?= adr_selftest adr_selftest_port
ECO_COVERAGE_RUNS ?=

$(ECO_COVERAGE_BINARY): $(ECO_BENCH_FILES) $(ECO_SRC)/applied
	@echo "building the bench with coverage into $(ECO_COVERAGE_DIR)"
	@mkdir -p $(ECO_COVERAGE_DIR)
	@verilator --binary --timing --coverage-line -j $(ECO_JOBS) -Wno-fatal \
		--timescale $(BENCH_TIMESCALE) $(BENCH_DEFINES) --top-module $(BENCH_TOP) \
		--Mdir $(ECO_COVERAGE_DIR)/obj -f $(ECO_BENCH_FILES) > $(ECO_COVERAGE_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(ECO_COVERAGE_DIR)/build.log; echo "build failed, log $(ECO_COVERAGE_DIR)/build.log"; exit 1; }

# Run each test alone, so that each writes its own coverage file. A failed run still counts
# towards the report, and fails the target after it.
eco-coverage: $(ECO_COVERAGE_BINARY)
	@rm -rf $(ECO_COVERAGE_DIR)/data $(ECO_COVERAGE_DIR)/logs
	@mkdir -p $(ECO_COVERAGE_DIR)/data
	@status=0; \
	for test in $(ECO_TESTS); do \
	  $(ECO_SRC)/tb/run_tests.sh $(ECO_COVERAGE_DIR)/logs . "$$test" $(abspath $(ECO_COVERAGE_BINARY)) \
		+verilator+coverage+file+$(abspath $(ECO_COVERAGE_DIR))/data/$$test.dat > $(ECO_COVERAGE_DIR)/run.log \
		|| status=1; \
	  head -n 1 $(ECO_COVERAGE_DIR)/run.log; \
	done; \
	for test in $(ECO_SUITE_TESTS); do \
	  $(ECO_SRC)/tb/run_tests.sh $(ECO_COVERAGE_DIR)/logs/$(ECO_SUITE) . "$$test" \
		$(abspath $(ECO_COVERAGE_BINARY)) +suite=$(ECO_SUITE) \
		+verilator+coverage+file+$(abspath $(ECO_COVERAGE_DIR))/data/$(ECO_SUITE)-$$test.dat \
		> $(ECO_COVERAGE_DIR)/run.log || status=1; \
	  head -n 1 $(ECO_COVERAGE_DIR)/run.log; \
	done; \
	$(PYTHON) -B $(ECO_SRC)/tb/unit_coverage.py --data $(ECO_COVERAGE_DIR)/data \
		--units "$(ECO_COVERAGE_UNITS)" --sources $(ECO_SRC)/rtl \
		$(if $(ECO_COVERAGE_RUNS),--runs "$(ECO_COVERAGE_RUNS)") --table $(ECO_COVERAGE_DIR)/coverage.txt \
		|| status=1; \
	test $$status -eq 0 || { echo "a coverage run or the report failed"; exit 1; }

# The bench's SRAM models against the kit's, in Verilator and four-state
ECO_MACRO_DIR := $(ECO_DIR)/macro-models
ECO_MACRO_FILES := $(ECO_MACRO_DIR)/files.f

$(ECO_MACRO_FILES): $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@for f in $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(ECO_SRC)/tb/adr_sram_faults.sv \
		$(ECO_SRAM_MODELS) $(ECO_SRC)/tb/sram_model_compare_tb.sv; do \
	  test -f $$f || { echo "missing model $$f"; exit 1; }; readlink -f $$f; done > $@

eco-macro-models: $(ECO_MACRO_FILES)
	@verilator --binary --timing -Wno-fatal --timescale $(BENCH_TIMESCALE) --top-module sram_model_compare_tb \
		--Mdir $(ECO_MACRO_DIR)/obj -f $(ECO_MACRO_FILES) > $(ECO_MACRO_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(ECO_MACRO_DIR)/build.log; echo "build failed, log $(ECO_MACRO_DIR)/build.log"; exit 1; }
	@$(ECO_SRC)/tb/run_tests.sh $(ECO_MACRO_DIR)/logs . compare $(abspath $(ECO_MACRO_DIR))/obj/Vsram_model_compare_tb
	@$(MAKE) --no-print-directory bench-four-state BENCH_TOP=sram_model_compare_tb FOUR_STATE_FILES=$(ECO_MACRO_FILES) \
		FOUR_STATE_DIR=$(ECO_MACRO_DIR)/four-state TESTS=compare BENCH_RUN_DIR=.
